Derivative layout
=================

``make d640-layout`` runs release 1.2's flow on the derivative's RTL with its settings
(``d640/config.mk``), then release 1.3's spare stage with the derivative's plan. The figures below
come from the layout of commit ``fc379ab`` at 8 threads, whose whole sign-off run is recorded in
*Derivative sign-off*. The picture is ``doc/images/layout_d640.png``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Stage
     - Time
     - Setup WNS
     - Hold WNS
     - Cells (um2)
     - Notes
   * - Synthesis
     - 6 s
     -
     -
     -
     - 29,258 cells
   * - Placement
     - 21 s
     - +1.452 ns
     - -0.415 ns
     - 756,149
     - ideal clocks
   * - Clock trees
     - 110 s
     - +0.708 ns
     - +0.100 ns
     - 799,867
     - 68 gate copies
   * - Global route
     - 108 s
     - +1.151 ns
     - +0.012 ns
     - 806,662
     - overflow 0
   * - Detailed route
     -
     - +1.294 ns
     - +0.056 ns
     - 806,711
     -
   * - ECO and hand-off files
     - 50 s
     - +1.293 ns
     - +0.134 ns
     - 818,274
     - hold repaired to the margin
   * - Spare stage
     - 47 s
     - +1.293 ns
     - +0.134 ns
     - 834,560
     - 1,144 spares, farthest 37.3 um

Global routing had no overflow at either pass. The congestion map shows the gcells beside the
macros' edges in the column channel at capacity, as on release 1.3, and nothing over it.

Fixes on the way
----------------

1. Slew on the scan enable. A trial layout failed ``electrical``: sign-off read 2.97 ns at the ``SCE``
   pins of two clock-gate copies (limit 2.51 ns). The clock stage moves each gate to its registers and
   copies gates whose registers lie in two groups; on this outline a copy stood 2.7 mm from the
   scan-enable branch it kept. ``SCAN_ENABLE_REBUILD`` builds the tree again once the gates stand. The
   whole run of commit ``9a9e05f`` then failed ``electrical`` at the inputs of the rebuilt tree's
   buffers (2.73 ns): repair had sized every tree buffer down to ``sg13g2_buf_1``, because
   ``scan_en`` is constant in every mode's timing and no slew is seen on it. The rebuilt tree's buffers
   are now kept as built (973 of ``sg13g2_buf_4``). Release 1.0 to 1.3 keep their trees.
2. West strip. The first layout of the 3,468 x 2,312 um outline put ingest registers in the 20 um
   between the macros' halos and the core edge. The spare plan then had clusters there, where no run
   of free sites held a flop within reach, and unit cells that no other point reached. The strip's
   rows beside the macro rows are removed (``STRIP_ROWS_REMOVED``), and the strip carries wires alone.
3. Spare stage. Cluster c078 of an earlier plan fell in ``u_slot_1_1``'s read-capture strip, a
   region of its registers where no spare can stand, and the placer carried a NOR2 120 um off. With
   ``SPARE_SKIP_REGIONS`` the strips' fillers are not counted, a cluster's square grows until every
   gate fits a run beside the flop's, and the flop's run must lie within reach of the point. Release
   1.3's spare base DEF is byte-identical with these changes.

Every shared script's new setting is empty for the released levels. Release 1.2's floorplan,
placed, clock and final DEFs and the final DEFs of release 1.0, ECO 1, the spare base and ECO 2 were
rebuilt with the changed scripts at 8 threads and are byte-identical to release 1.3's release run.

The derivative's own checks build ECO 2's layout as the pin-order reference, in a make that drops the
derivative's settings. ``SPARE_SKIP_REGIONS`` first had its empty default in the spare stage's make file
as a conditional assignment, so the derivative's value reached that make through the environment and the
spare base was built with it in a scratch build folder (its DEF then differed from the release's). The
default now stands in the flow settings ahead of a level's own, and the spare base and ECO 2 built from the
derivative's checks are byte-identical to the release's.

Not checked
-----------

The stage times were taken with a sign-off run of another commit sharing the machine. The gate copies'
placement bound was not revised for the smaller outline; the clock-gate placement check passes on it.
