Derivative sign-off
===================

The derivative's whole sign-off run with ``--record`` passed. It ran on commit ``fc379ab``'s layout in an
empty ``HOME``, as ``make signoff-d640-run SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=10``, which runs
``signoff run signoff/aardwolf_advb_d640.toml --record -j 10``. It took 49 minutes, 48 of them for the
kit's DRC deck with its extra rules. The run wrote the level's 19 figures into ``runs/signoff.csv``.

::

   SIGNOFF PASS aardwolf_advb_d640: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Derivative
     - Release 1.3 (ECO 2)
   * - ``bench_line_cycles``, 640 and 1,280 pixels
     - 544, 1,024
     - 532
     - 1,012
   * - ``bench_bist_cycles``
     - none
     - 5,194
     - 10,314
   * - ``power_mw`` (``test=sustained``, typical)
     - 22.9
     - 16.118
     - 16.233
   * - ``die_area_um2``
     - 8,018,016 (goal, both bounds)
     - 8,018,016
     - 12,372,576
   * - ``cell_area_um2``
     - none
     - 834,560
     - 834,533
   * - Setup slack, worst mode and corner
     - 0
     - +1.195 ns
     - +0.102 ns
   * - Hold slack, worst mode and corner
     - 0
     - +0.125 ns
     - +0.127 ns
   * - Static drop at the workload's power, worst rail
     - 1.6%
     - 0.139% (VSS)
     - 0.155% (VDD)
   * - DRC violations, 862 rules
     - 0
     - 0
     - 0
   * - Synthesised cells (``synth_cells``)
     - 60,000
     - 29,243
     - 29,380

The worst setup path runs from ``u_poster.now_q[0]`` to ``u_table.late_backlog_q[5]`` in ``func`` and
``bist`` at the slow corner, and the worst hold path from ``u_ingest4.g_meta[1].meta_q[5]`` to the scan
input of ``u_ingest4.g_meta[0].meta_q[8]`` at the fast corner. The mutant draw let 1 of 30 survive over
all modules and 4 of 20 in control logic (96, 97, 98 and 102); each of them changes a clock gate's enable,
a handshake's release or a constant of the ingest unit that the bench's ports do not show, as listed in
*Derivative bench on 640-pixel lines and 512-word slots*. Coverage and ``gatesim`` (24 of 24) pass with the derivative's bench.

Own checks and hand-off
-----------------------

On the same layout and run, ``make signoff-d640-checks`` ran the at-speed BIST power case and the own
checks (the BIST case's grid report first stopped on the current-density check's via matching, which
was mended in commit ``9d5cc07``; the checks then ran from that commit, whose layout files are the
same)::

   own checks: 23 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Corrected peak power (``power-limit``)
     - 22.659 mW, SRAMs 7.395 mW, 7.841 mW under 30.5 mW (release 1.3: 25.091 mW)
   * - Static drop at the corrected power (``ir-check``)
     - 0.1682% worst rail, limit 1.15% with room for 125 C
   * - Current density at 1.25 times (``current-density``)
     - worst ratio 0.368, on Metal1 (VSS)
   * - Taps at 1.25 times (grid report)
     - largest 6.39 mA (the short arm's VDD tap) of 56 mA allowed
   * - Floorplan check, placed and final
     - 51.30% and 52.63%, every pin, macro, halo, channel and scan item passing
   * - Pin order against ECO 2's final DEF
     - 299 signal pins on 6 edges in the reference's order; self-test 11 of 11
   * - Scan flush, BIST fault, x-check
     - 8 chains (690, 691, 691, 855, 856, 856, 856, 1,075); stuck cells at addresses 337 and 511 found;
       control outputs known after reset
   * - Clock-gate placement
     - worst ``u_ingest1.u_gate_pixel.u_cell_copy``, 309.7 um of its 349.5 um bound
   * - Spare check
     - 88 clusters, 1,144 spares; worst unit distance 196.4 um of 200 um
   * - At-speed BIST case, information
     - 81.115 mW by the command, 108.933 mW corrected; drop 0.64% over the BIST window

``make -j4 handoff-d640 THREADS=2`` then wrote every view of the level in 6 minutes 47 seconds, and its
check passed ("Hand-off views agree with the abstract, the netlist and each other"), with the spare map
(1,144 spares, all free) and the grid reports.

Release-mode run
----------------

A run with ``--release`` of the same layout files (``make signoff-d640-run SIGNOFF_FLAGS=--release
THREADS=8 SIGNOFF_JOBS=10`` from commit ``9d5cc07``, whose layout scripts and settings build the same
layout) took 15 minutes: the kit's extra DRC rules are left out at this size, and ``record`` compared its
figures with the recorded ones::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aardwolf_advb_d640: 30 passed; not applicable: frozen, rebuilt, levels, faults

It is not release 1.4's release run, which builds and judges all six levels from a clean clone.

Fixes before it
---------------

The whole run of commit ``9a9e05f`` passed every check it reached but ``electrical``: the rebuilt
scan-enable tree's buffers had been sized down to ``sg13g2_buf_1``, and sign-off read 2.734 ns of slew at a
buffer's input. That run was stopped after its timing checks; the fix is recorded in *Derivative
layout*.

Not run
-------

``rebuilt``, ``levels`` and ``faults`` have nothing to judge, and ``frozen`` is not set: the derivative
has its own floorplan, and its pin order is held to ECO 2's by the project's pin-order check, since the
sign-off's ``[frozen]`` reads the start DEF with the level's macro views and could not read ECO 2's
1,024-word slots (a probe run failed to read the start). Tried again with signoff 1.6d
(``--only frozen``, keeping ports and pin order from ECO 2's final DEF), it stopped the same way
(``unknown library cell referenced (RM_IHPSG13_2P_1024x32_c2_bm_bist)``), and a start DEF that holds ECO 2's
outline and pins alone was refused because it holds no cell. DRC saw the SRAM as a black box and did not
check density.
