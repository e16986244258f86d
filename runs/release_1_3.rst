Release 1.3 sign-off run
========================

``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`` and then ``make -j4 handoff THREADS=2``
ran on a clean clone of commit ``f6fb717`` with an empty build folder and an empty ``HOME``. The target built
the two chains of levels side by side, release 1.0 with ECO 1 and release 1.2 with the spare base and
ECO 2, then judged all five levels one whole sign-off run at a time, each level's BIST power case and own
checks running beside the next level's run. ECO 2 ran with ``--release`` too. Release 1.0's, ECO 1's and
release 1.2's final DEFs are byte-identical to those of release 1.2's release run, and the spare base's to
its record run of ``b99f79c``. ``make signoff`` took 2 hours 36 minutes 53 seconds and ``make handoff`` 21 minutes 11 seconds. The
working tree stayed clean throughout.

Verdicts
--------

::

   PASS  drc          3 of 3 items passed, 1226 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aardwolf_advb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 15 passed, 0 failed

   PASS  frozen       7 of 7 items passed, 342 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aardwolf_advb_eco1: 31 passed; not applicable: rebuilt, levels, faults
   own checks: 13 passed, 0 failed

   PASS  frozen       4 of 4 items passed, 357 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aardwolf_advb_lp: 31 passed; not applicable: rebuilt, levels, faults
   own checks: 18 passed, 0 failed

   PASS  frozen       7 of 7 items passed, 345 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aardwolf_advb_spare: 31 passed; not applicable: rebuilt, levels, faults
   own checks: 22 passed, 0 failed

   PASS  frozen       9 of 9 items passed, 305 s
   PASS  mutants      2 of 2 items passed, 711 s
   PASS  drc          3 of 3 items passed, 1388 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aardwolf_advb_eco2: 31 passed; not applicable: rebuilt, levels, faults
   own checks: 22 passed, 0 failed
   sign-off of all five levels: pass
   make signoff: exit 0 in 9413 s

Every report gives ``"release": true``. Every recorded figure of each level matched ``runs/signoff.csv``, so
the run did not record. ECO 2's goals read ``cells_added``, ``cells_removed`` and ``cells_resized`` 0 (at most
0), ``nets_rerouted`` 30 (at most 50), ``power_mw`` 16.233 (at most 22.9) and ``bench_line_cycles`` 1,012.
The spare base's comparison with release 1.2 counts 1,274 cells added, 0 removed, resized or moved, and 698
nets rerouted: the 294 tie nets and the wires that the router moved beside them.

No drawn mutant of ECO 2's level falls on ECO 2's changed line. Its survivors are release 1.2's (5, 33, 97,
98 and 104), and the hand-made mutants of the change stand in ``runs/eco2_tests.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2
     - Spare base
     - ECO 2
   * - Setup slack, worst mode and corner
     - +0.113 ns
     - +0.102 ns
     - +0.102 ns
   * - Hold slack, worst mode and corner
     - +0.127 ns
     - +0.127 ns
     - +0.127 ns
   * - Power by the sign-off command
     - 16.224 mW
     - 16.231 mW
     - 16.233 mW
   * - Corrected power (``make power-limit``, limit 30.5 mW)
     - 25.083 mW
     - 25.090 mW
     - 25.091 mW
   * - Static drop at the corrected peak (``make ir-check``)
     - 0.2025%
     - 0.2013%
     - 0.2013%
   * - Current density at 1.25 x peak, worst share
     - 0.442
     - 0.443
     - 0.443

Own checks and hand-off
-----------------------

ECO 2's own checks ended with these lines (the spare base's are the same but for its 2,352 tied inputs, no
taken spares and 25.090 mW)::

   power limit: PASS, 25.091 mW, 5.409 mW under 30.5 mW
   ir drop: PASS, worst 0.2013 % of 1.15 %
   current density: PASS, worst ratio 0.443 on Metal1 (VSS (2357.12, 238.14) to (2357.18, 237.83))
   PASS scan lengths: clk_pix 694/694/694 (0.0%), clk_link 858/858/858/858 (0.0%), clk_axi 1075 (0.0%); at most 10%
   scan flops: 6589 in the chains, 6589 in the netlist, PASS
   PASS utilisation: 52.66% = (cells 834533 um2 + macros 3962509 um2) / L core 9110300 um2; target 52% +- 1 point
   floorplan compare: PASS, outline, pins, macros and supply grid as released
   Checked 74 gates against the larger of 50 um and 0.5 times their flops' spread: 0 over
   PASS ties: 2337 spare inputs, 294 tie nets with at most 8 loads (limit 8)
   PASS placement: 1274 spares placed, 10 of them taken; worst 36.3 um from its plan point (spare_c073_flop_0), at most 60 um
   PASS unit distance: 6826 cells of 29 units, worst 197.0 um (u_table.g_row\[21\].entry_state_q\[13\]$_DFF_PP0_), at most 200 um
   spare check: PASS, 7 checks
   own checks: 22 passed, 0 failed

The spare check measures from cell centres; the spare stage's own report measures from cell origins, which
puts the farthest spare at 41.3 um from its point.

The hand-off wrote each level's views into its own folder (``build/handoff``, ``build/eco1/handoff``,
``build/lp/handoff``, ``build/spare/handoff`` and ``build/eco2/handoff``): nine Liberty views, nine
stand-alone SDCs, three SPEFs and the grid reports at each. Every level's check ended with ``Hand-off views
agree with the abstract, the netlist and each other``. The two new levels add these lines::

   spare map: 1274 spares in 98 clusters, 0 taken, 1274 free, written to build/spare/handoff/spare_map.csv
   spare map: 1274 spares in 98 clusters, 10 taken, 1264 free, written to build/eco2/handoff/spare_map.csv
   Masks that change (9): Metal1 8/0, Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0, Via4 66/0, Metal5 67/0

The 27 layers that do not change include every base layer (Activ, GatPoly, Cont, pSD, NWell and the rest),
the pin and text layers of Metal1 to Metal4 and TopMetal2, and TopVia1, TopMetal1, TopVia2 and TopMetal2.

Not run
-------

The kit's extra DRC rules do not run in a release run of this size; they ran, with no marker, in the
spare base's record run and in the earlier levels' record runs, not at ECO 2's level.
