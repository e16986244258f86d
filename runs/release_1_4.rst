Release 1.4 sign-off run
========================

``make release`` ran on a clean clone of commit ``a0cdada`` with an empty build folder and an empty ``HOME``.
It runs ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` at the default 8 threads and then ``make -j4
handoff THREADS=2``. The first command built the two chains of levels side by side, release 1.0 with ECO 1 and
the derivative, and release 1.2 with the spare base and ECO 2, then judged all six levels one whole sign-off
run at a time, each level's BIST power case and own checks running beside the next level's run. ECO 2 and the
derivative ran with ``--release`` too. ``make release`` exited 0 after 12,422 s (3 hours 27 minutes). By the
times of the files that each wrote, ``make signoff`` took about 3 hours 3 minutes and ``make handoff`` about
24 minutes. The working tree stayed clean throughout.

The final DEFs of release 1.0, ECO 1, release 1.2, the spare base and ECO 2 are byte-identical to those of
release 1.3's release run of ``f6fb717``, and the derivative's final DEF is byte-identical to that of its
recorded run of ``fc379ab``. The four settings that the shared flow gained for the derivative therefore leave
the released levels as they were.

Verdicts
--------

The lines below are the run's own, with the notes left out but for the extra DRC rules::

   PASS  drc          3 of 3 items passed, 1507 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aardwolf_advb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 15 passed, 0 failed

   PASS  frozen       7 of 7 items passed, 361 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aardwolf_advb_eco1: 31 passed; not applicable: rebuilt, levels, faults
   own checks: 13 passed, 0 failed

   PASS  frozen       4 of 4 items passed, 363 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aardwolf_advb_lp: 31 passed; not applicable: rebuilt, levels, faults
   own checks: 18 passed, 0 failed

   SIGNOFF PASS aardwolf_advb_spare: 31 passed; not applicable: rebuilt, levels, faults
   own checks: 22 passed, 0 failed

   SIGNOFF PASS aardwolf_advb_eco2: 31 passed; not applicable: rebuilt, levels, faults
   own checks: 22 passed, 0 failed

   PASS  mutants      2 of 2 items passed, 749 s
   PASS  drc          3 of 3 items passed, 842 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aardwolf_advb_d640: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 23 passed, 0 failed
   sign-off of all six levels: pass

Every report gives ``"release": true``. Every recorded figure of each level matched ``runs/signoff.csv``, so
the run did not record.

The derivative
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Derivative
     - Release 1.3 (ECO 2)
   * - Line at the port, ``MIN_IDLE`` 6 (``bench_line_cycles``)
     - 544
     - 532
     - 1,012 (limit 1,024)
   * - BIST with the link idle (``bench_bist_cycles``)
     -
     - 5,194
     - 10,314
   * - Power by the sign-off command (``power_mw``)
     - 22.9 mW
     - 16.118 mW
     - 16.233 mW
   * - Corrected power (``make power-limit``)
     - 30.5 mW
     - 22.659 mW
     - 25.091 mW
   * - Setup slack, worst mode and corner
     - 0
     - +1.195 ns
     - +0.102 ns
   * - Hold slack, worst mode and corner
     - 0
     - +0.125 ns
     - +0.127 ns
   * - ``die_area_um2``
     - 8,018,016 (goal), 12,372,576 (ceiling)
     - 8,018,016
     - 12,372,576
   * - Utilisation, placed and final
     - 51% to 53%
     - 51.30%, 52.63%
     - 51.84% (release 1.2), 52.66%
   * - Static drop, sign-off and corrected
     - 1.6%, 1.15%
     - 0.139%, 0.168%
     - 0.155%, 0.201%
   * - Current density at 1.25 x, worst share
     - 1.0
     - 0.368 (Metal1)
     - 0.443 (Metal1)
   * - Synthesised cells (``synth_cells``)
     - 60,000
     - 29,243
     - 29,380
   * - Coverage, lines and branches
     - 90%
     - 99.28%, 98.21%
     - 99.3%, 98.2%
   * - Mutants, all and control
     - 85%, 70%
     - 29 of 30, 16 of 20
     - 28 of 30, 17 of 20

The derivative's mutant survivors are those of its recorded run (5, 96, 97, 98 and 102), each with its reason
in the run record *Derivative bench on 640-pixel lines and 512-word slots*. Its own checks ended with these
lines, among others::

   PASS utilisation: 51.30% = (cells 756149 um2 + macros 2259752 um2) / L core 5878905 um2; target 52% +- 1 point
   current density: PASS, worst ratio 0.368 on Metal1 (VSS (825.82, 1666.98) to (851.16, 1666.98))
   ir drop: PASS, worst 0.1682 % of 1.15 %
   scan flops: 6570 in the chains, 6570 in the netlist, PASS
   bist-fault: macro 7 (u_slot_2_1) with bit 13 of address 337 stuck at 0
   power limit: PASS, 22.659 mW, 7.841 mW under 30.5 mW
   Checked 67 gates against the larger of 50 um and 0.5 times their flops' spread: 0 over
   PASS unit distance: 6797 cells of 29 units, worst 196.4 um (u_slot_0_1.rdata_q\[31\]$_DFF_PP0_), at most 200 um
   spare check: PASS, 7 checks
   PASS utilisation: 52.63% = (cells 834560 um2 + macros 2259752 um2) / L core 5878905 um2; target 52% +- 1 point
   pin order: PASS, 299 signal pins on 6 edges in the reference's order
   own checks: 23 passed, 0 failed

The derivative's at-speed BIST case, as information: 81.115 mW by the sign-off BIST run, 108.933 mW corrected
in that run's window and 153.390 mW in the March read-write elements.

The released levels' figures equal release 1.3's release run: setup +0.367, +0.354, +0.113, +0.102 and
+0.102 ns and hold +0.076, +0.076, +0.127, +0.127 and +0.127 ns at release 1.0, ECO 1, release 1.2, the spare
base and ECO 2; corrected power 25.083, 25.090 and 25.091 mW at release 1.2, the spare base and ECO 2.

Hand-off
--------

The hand-off wrote each level's views into its own folder (``build/handoff``, ``build/eco1/handoff``,
``build/lp/handoff``, ``build/spare/handoff``, ``build/eco2/handoff`` and ``build/d640/handoff``): nine
Liberty views, nine stand-alone SDCs, three SPEFs and the grid reports at each, with the GDS, abstract LEF,
outline DEF and netlist. Every level's check ended with ``Hand-off views agree with the abstract, the netlist
and each other``, and every level's grid reports with ``0 current-density items at or over the allowed
current``. The spare maps and ECO 2's mask list read::

   spare map: 1274 spares in 98 clusters, 0 taken, 1274 free, written to build/spare/handoff/spare_map.csv
   spare map: 1274 spares in 98 clusters, 10 taken, 1264 free, written to build/eco2/handoff/spare_map.csv
   Masks that change (9): Metal1 8/0, Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0, Via4 66/0, Metal5 67/0
   spare map: 1144 spares in 88 clusters, 0 taken, 1144 free, written to build/d640/handoff/spare_map.csv

The derivative's netlist names its own macro, ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 15 times, and its abstract gives its
own L of 3,468 x 2,312 um.

Not run
-------

The kit's extra DRC rules do not run in a release run of this size. They ran, with no marker, in the
derivative's recorded run of ``fc379ab``, in ECO 2's recorded run of ``58636ed`` and in the earlier levels'
recorded runs. The derivative's DRC saw each SRAM as a black box and did not check density. ``[frozen]`` is
not set at the derivative; its pin order is held to ECO 2's by the project's pin-order check (run record
*Derivative sign-off*).
