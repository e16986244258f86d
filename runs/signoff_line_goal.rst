Sign-off with the line goal at MIN_IDLE 12
==========================================

The locked limits gained the goal ``line_cycles_min_idle_12`` at the block and the derivative, and the
derivative's limits now hold its outline as both bounds of ``die_area_um2`` (run record *Line length at
MIN_IDLE 12*). To judge every level against the limits as they now stand, ``make release`` ran on a clean
clone of commit ``0f6b055``, the commit that copies those limits, with an empty build folder and an empty
``HOME``. It runs ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` at the default 8 threads and then
``make -j4 handoff THREADS=2``, as in release 1.4's release run. ``make release`` exited 0 after 11,631 s
(3 hours 14 minutes). By the times of the files that each wrote, ``make signoff`` took about 2 hours
52 minutes and ``make handoff`` about 22 minutes. CI ran on another clean clone beside it, from about its
16th to its 31st minute.

Verdicts
--------

The lines below are the run's own, with the notes left out but for the DRC's::

   PASS  drc          3 of 3 items passed, 1455 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aardwolf_advb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 15 passed, 0 failed

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aardwolf_advb_eco1: 31 passed; not applicable: rebuilt, levels, faults
   own checks: 13 passed, 0 failed

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aardwolf_advb_lp: 31 passed; not applicable: rebuilt, levels, faults
   own checks: 18 passed, 0 failed

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aardwolf_advb_spare: 31 passed; not applicable: rebuilt, levels, faults
   own checks: 22 passed, 0 failed

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aardwolf_advb_eco2: 31 passed; not applicable: rebuilt, levels, faults
   own checks: 22 passed, 0 failed

   PASS  drc          3 of 3 items passed, 786 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aardwolf_advb_d640: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 23 passed, 0 failed
   sign-off of all six levels: pass

Every report gives ``"release": true``. The ``record`` check now holds 22 figures at each level, with
``line_cycles_min_idle_12``. Each level's report lists these goals, every one passed:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Level
     - Goals
   * - ``aardwolf_advb``
     - ``bench_line_cycles``, ``line_cycles_min_idle_12``, ``die_area_um2``
   * - ``aardwolf_advb_eco1``
     - the same, ``cells_added``, ``cells_removed``, ``nets_rerouted``
   * - ``aardwolf_advb_lp``
     - ``bench_line_cycles``, ``line_cycles_min_idle_12``, ``die_area_um2``, ``power_mw``
   * - ``aardwolf_advb_spare``
     - the same as ``aardwolf_advb_lp``
   * - ``aardwolf_advb_eco2``
     - ``bench_line_cycles``, ``line_cycles_min_idle_12``, ``die_area_um2``, ``cells_added``,
       ``cells_removed``, ``cells_resized``, ``nets_rerouted``, ``power_mw``
   * - ``aardwolf_advb_d640``
     - ``bench_line_cycles``, ``line_cycles_min_idle_12``, ``die_area_um2`` (minimum and maximum),
       ``power_mw``

Every figure of each report equals its row of ``runs/signoff.csv`` to the file's six significant digits, so
the run did not record. ``line_cycles_min_idle_12`` is 1,024 at the five levels of the block and 544 at the
derivative.

Own checks and hand-off
-----------------------

The own checks gave the corrected power of 25.083, 25.090 and 25.091 mW at release 1.2, the spare base and
ECO 2, and 22.659 mW at the derivative, as in release 1.4's release run, and the derivative's pin order (``pin order: PASS, 299 signal pins on 6 edges in the reference's order``). The
hand-off wrote each level's views, and each level's check ended with ``Hand-off views agree with the
abstract, the netlist and each other``. The spare maps and ECO 2's mask list read::

   spare map: 1274 spares in 98 clusters, 0 taken, 1274 free, written to build/spare/handoff/spare_map.csv
   spare map: 1274 spares in 98 clusters, 10 taken, 1264 free, written to build/eco2/handoff/spare_map.csv
   Masks that change (9): Metal1 8/0, Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0, Via4 66/0, Metal5 67/0
   spare map: 1144 spares in 88 clusters, 0 taken, 1144 free, written to build/d640/handoff/spare_map.csv

Final layouts
-------------

The final DEFs of release 1.4's release run were not kept, so this run's DEFs were not compared with them
byte for byte; its figures equal the recorded ones. Their SHA-256 sums, for later runs to compare:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Level
     - SHA-256 of the final DEF
   * - ``aardwolf_advb``
     - ``2c7f94a9ae5faaa0ca0ffc2cadccc4e0f4e27c42c2e0aeb093a54955f31256c4``
   * - ``aardwolf_advb_eco1``
     - ``150df367b46bacabf2f5fbe732525a3ce7115dd02289e53aae431b055e461163``
   * - ``aardwolf_advb_lp``
     - ``e53fd491c786bd007c3e0092f7d227ea94050968d26286863be0633388765bb2``
   * - ``aardwolf_advb_spare``
     - ``885167a0ddb1af0a623c075808bff2e7962dbfd4eb57ab356db7af6fe6e74f22``
   * - ``aardwolf_advb_eco2``
     - ``5a28b978f993649903e15494ae1ca69ea4a69425c93155e3c9ee0a32a55de97e``
   * - ``aardwolf_advb_d640``
     - ``0598893a1c44ed50c220f634bd8eff9a50356e8835cefa3a60ea4681c0ad10a0``

Not run
-------

The kit's extra DRC rules do not run in a release run of this size, and the DRC checked no density. They
ran, with no marker, in each level's recorded run.
