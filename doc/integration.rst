=================================
Aardwolf-ADVB integration notes
=================================

Aardwolf-ADVB is placed in the chip as one hard block with an L-shaped
outline. The SerDes PCS sits in the block's notch, at the die edge by its
bumps. The capture front end sits against the block's west edge, and the AXI
fabric is reached from its south edge, across the die. These notes give what
the chip must provide to the block, and what it gets back.

Every port, with its clock, edge, driver and load, is given in
*Aardwolf-ADVB interface*, section Ports. Figures below come from two runs on
the same final layout of release 1.0. The hand-off run is ``make handoff`` of
commit ``4bc8cc2`` after ``make final`` in an empty build folder. The sign-off
run is the whole ``signoff run`` of commit ``76f3710``. Both are recorded in
``runs/``. The release run of commit ``f5645ec`` rebuilt the same layout (the
final DEF is byte-identical), and its hand-off check and grid reports repeat
every figure below.

Release 1.1 is that layout with ECO 1, which adds 29 cells beside the frame
builder, one clock leaf among them, and keeps the outline, pins and placement
of release 1.0.
Its release run of commit ``12bf322`` gave the figures below to within
1 ps and 0.2%, but for those that the notes mark as release 1.1's: the count
of ``clk_link`` flops (section Clocks), the rule for close frames at the
port (section PCS), the length of scan chain 5 (section Scan) and the
stand-alone SDCs (section Hand-off views).


Release 1.2
===========

Release 1.2 is the power level ``aardwolf_advb_lp``, which you integrate in
place of release 1.1. It is laid out anew inside the same block, so the
chip's floorplan does not change. The level's floorplan matches release
1.0's in its outline, all 301 pins, all 15 macros and every supply-grid
shape (``make lp-floorplan-compare``), and sign-off compares its ports, pins,
pin order and outline with release 1.1's final layout and finds no change.
The function at the ports is release 1.1's, cycle for cycle. The figures
below come from the level's whole sign-off run of commit ``a98c6c8`` and its
own checks, and from release 1.1's release run. Every other figure in these
notes is release 1.0's or release 1.1's, as stated there.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - What the chip sees
     - Release 1.1
     - Release 1.2
     - Where
   * - Peak power, corrected (``test=sustained``, typical corner)
     - 35.88 mW
     - 25.08 mW
     - ``make power-limit``
   * - Current into each rail at the peak
     - 29.90 mA
     - 20.90 mA
     - ``grid/taps.rpt``
   * - Busiest tap at 1.25 x peak (short arm, ``VSS``)
     - 10.38 mA, 0.185 of its share
     - 6.93 mA, 0.124 of its share
     - ``grid/taps.rpt``
   * - Other taps at 1.25 x peak
     - 2.46 to 9.16 mA
     - 1.83 to 6.37 mA
     - ``grid/taps.rpt``
   * - Static drop at the corrected peak (``VSS``)
     - 0.318%
     - 0.203%
     - ``make ir-check``
   * - At-speed BIST, read-write elements
     - 205.9 mW
     - 200.1 mW
     - ``make lp-bist-power``
   * - Mean clock arrival at the port registers, slow corner
     - see section Clocks
     - ``clk_link`` 1.578 ns, ``clk_pix`` 2.451 ns, ``clk_axi`` 1.623 ns
     - sign-off ``clocks``
   * - Scan chains 3 to 6 (``clk_link``)
     - 855, 855, 860, 855 flops
     - 858 flops each
     - ``make scan-flush``
   * - Scan chains 0 to 2 and 7
     - 694 each, 1,075
     - the same
     - ``make scan-flush``
   * - Scan flops, clock gates
     - 6,582; 111 gates
     - 6,589; 237 gates (48 new, 78 copies)
     - ``make scan-flush``, ``make gate-placement``

1. The timing views change with the layout. ``make handoff`` writes the
   level's views into ``build/lp/handoff``, with the same files, modes,
   corners and pins as release 1.1's (section Hand-off views). Read the
   chip's timing with those views and with their stand-alone SDCs, whose
   clock arrivals are the level's.
2. The taps' positions and sizes, the supply grid, the macros' placement,
   the pins and the outline do not change.
3. Scan still has eight chains, each within one clock. Chains 3 to 6 now
   take 858 shift cycles each, so the chip's test program must use those
   lengths for release 1.2.
4. The new clock gates pass the clock in shift (``scan_en`` = 1), so scan
   and capture work as before.


Release 1.3
===========

Release 1.3 comes in two levels. The spare base ``aardwolf_advb_spare`` is
release 1.2's layout with 1,274 spare cells in 98 clusters (section Spare
cells of the specification), and ECO 2 ``aardwolf_advb_eco2`` is a
metal-only ECO on it. You integrate ECO 2. Its function differs from
release 1.2's only in the credit that a source is debited after a BIST. The
figures below come from the spare base's whole sign-off run of commit
``b99f79c``, ECO 2's recorded run of commit ``4bf606c`` and the stages'
reports (``runs/spare_base.rst``, ``runs/eco2_layout.rst``). The release run
of commit ``f6fb717`` repeated them (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - What the chip sees
     - Release 1.2
     - Spare base
     - ECO 2
   * - Masks that change
     - not applicable
     - all of them, against release 1.2
     - Metal1 to Metal5 and Via1 to Via4, against the spare base
       (``changed_masks.txt``)
   * - Masks that do not change
     - not applicable
     - none
     - every base layer, TopVia1, TopMetal1, TopVia2 and TopMetal2
   * - Peak power by the sign-off command (``test=sustained``, typical)
     - 16.224 mW
     - 16.231 mW
     - 16.233 mW
   * - Leakage of the spares (Liberty)
     - no spares
     - 0.22 uW typical, 0.93 uW slow at 125 C
     - the same
   * - Setup and hold slack, worst mode and corner
     - +0.113 ns, +0.127 ns
     - +0.102 ns, +0.127 ns
     - +0.102 ns, +0.127 ns
   * - Credit debited for a close frame after a BIST
     - follows ``close_prev``: case b sends a close frame not debited
     - as release 1.2
     - every close frame sent is debited; case a debits one not sent, at
       most once per source and BIST

1. Outline, pins and pin order, macros, the supply grid and the taps do not
   change at either level. The spare base keeps every cell of release 1.2 in
   its place, and ECO 2 keeps every cell of the spare base, fillers
   included.
2. The timing views change with each layout. ``make handoff`` writes the
   spare base's views into ``build/spare/handoff`` and ECO 2's into
   ``build/eco2/handoff``, with the same files, modes, corners and pins as
   release 1.2's. Read the chip's timing with ECO 2's views and their
   stand-alone SDCs.
3. The spare flops are held in reset with their clock tied low and are on
   no scan chain, so the chains keep release 1.2's lengths (694, 694, 694,
   858, 858, 858, 858 and 1,075 flops) and the test program does not
   change.
4. ``spare_map.csv`` in each level's hand-off folder lists every spare with
   its cell, place, orientation and state. Later metal-only ECOs take their
   spares from ECO 2's map, where the ten spares of ECO 2 are marked
   ``taken``.
5. At the port, the link budget now holds across a BIST: the close frame
   that follows a container left open by a BIST is debited to its source,
   and a source's first line after a BIST may be debited 9 + ``MIN_IDLE``
   cycles that it does not send (section Deadlines and credit, Credit, of
   the specification).


Derivative aardwolf_advb_d640
=============================

The derivative ``aardwolf_advb_d640`` is release 1.3's function for lines
of at most 640 pixels, on 15 slots of 512 words and an outline of its own
(section Derivative aardwolf_advb_d640 of the specification). It is a block
of its own in the chip, not a change to release 1.3's, and is released as
release 1.4. The figures below come from its whole sign-off run of commit
``fc379ab`` and the layout's reports (``runs/d640_signoff.rst``,
``runs/d640_layout.rst``). The release run of commit ``a0cdada`` rebuilt
the same layout byte for byte and gave the same figures, and its hand-off
wrote and checked the views named here (``runs/release_1_4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - What the chip sees
     - Release 1.3 (ECO 2)
     - Derivative
   * - Bounding box
     - 4,308 x 2,872 um
     - 3,468 x 2,312 um
   * - Notch at the northeast, which the PCS must fit
     - 2,154.24 x 1,436.00 um, from (2,153.76, 1,436.00)
     - 1,734.24 x 1,156.00 um, from (1,733.76, 1,156.00)
   * - Largest active width
     - 1,280 pixels
     - 640 pixels, larger widths clamped
   * - Slot depth
     - 1,024 words
     - 512 words
   * - BIST length with the link idle
     - 10,311 to 10,315 link cycles
     - 5,191 to 5,195 link cycles
   * - SRAM read access (``B_CLK`` to ``B_DOUT``, slow corner)
     - 7.41 to 7.71 ns
     - 6.56 to 6.86 ns
   * - Peak power by the sign-off command (``test=sustained``, typical)
     - 16.233 mW
     - 16.118 mW
   * - Setup and hold slack, worst mode and corner
     - +0.102 ns, +0.127 ns
     - +1.195 ns, +0.125 ns
   * - Scan chain lengths
     - 694, 694, 694, 858, 858, 858, 858, 1,075
     - 690, 691, 691, 855, 856, 856, 856, 1,075

1. Pins keep release 1.3's ports, edges and order. The 135 pixel pins stand
   on the west edge from y = 228.80 to 2,097.16 um, source 0 north, and
   ``clk_pix`` at y = 1,162.04 um. The 36 PCS pins stand on the notch's
   south edge (y = 1,156.00 um) from x = 1,753.92 to 1,905.12 um, and
   ``clk_link`` on the notch's west edge at y = 1,181.04 um. The 106 AXI
   pins stand on the south edge from x = 596.54 to 1,050.34 um, with the 20
   test pins beside them.
2. The supply taps are five per rail on TopMetal2, 10 um wide and 81 um
   long with 30 TopVia2 cuts each, centred at (441.06, 576.45),
   (1,303.02, 576.45), (2,164.98, 576.45) and (3,026.94, 576.45) um along the
   long arm's centreline and at (866.88, 1,719.90) um in the short arm. The
   static drop at the peak workload is 0.139% (VSS) by the sign-off command.
3. ``make handoff`` writes the derivative's views into
   ``build/d640/handoff``: the GDS, the abstract LEF with its L outline,
   Liberty for each mode and corner, the netlist, SPEF for each corner,
   stand-alone SDCs and the grid reports, with its spare map. Read the
   chip's timing with these views; they share no figure with release 1.3's.
4. The register map is release 1.3's. ``ACTIVE_WIDTH`` resets to 640 and
   holds a written value within 8 to 640, and ``BIST_FAIL_ADDR`` carries a
   9-bit address with bit 9 read as 0. A test program written for release
   1.3 must allow for the shorter BIST.


Hand-off views
==============

``make final`` builds the layout of release 1.0, and ``make eco-layout``
applies ECO 1 to it, which gives release 1.1. ``make handoff`` then writes
these views of each level, release 1.0's into ``build/handoff`` and ECO 1's
into ``build/eco1/handoff``. The hand-off reads each final layout as it
stands and never rebuilds it, so you must run ``make signoff`` first (or
``make final`` and ``make eco-layout``, which leave out the grid reports).
You integrate release 1.1, the ECO's views. Both levels have the same
outline, pins and timing views' pins.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``aardwolf_advb.gds``
     - The block's layout, with the cells and SRAM macros merged
   * - ``aardwolf_advb.lef``
     - Abstract: outline, pins, the L on the ``OVERLAP`` layer, obstructions
   * - ``aardwolf_advb.outline.def``
     - The L outline as the ``DIEAREA`` of a DEF, in the block's coordinates
   * - ``aardwolf_advb.v``
     - The final netlist, with scan stitched
   * - ``aardwolf_advb_MODE_CORNER.lib``
     - Timing view of one mode (func, shift, bist) at one corner
       (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``)
   * - ``aardwolf_advb_CORNER.spef``
     - Parasitics of the routed layout at one corner
   * - ``aardwolf_advb_MODE_CORNER.sdc``
     - The block's constraints of one mode at one corner. They stand alone:
       the clock arrivals at the port registers, which set the port budgets,
       are written out as values measured on the final layout at that
       corner, and each file's header says how. They read in a bare timing
       session
   * - ``grid/``
     - Power-grid reports: static IR drop per rail and current density in
       every supply wire and via, at 1.25 times the peak workload's power
   * - ``check.log``
     - The hand-off's own check of the views against the layout and each
       other

The power-grid reports are written by their own target, which
``HANDOFF_GRID_TARGETS`` in ``flow/handoff.mk`` names. The hand-off run did
not include them yet.

The check fails, and ``check.log`` is not written, when a constraint file
does not read in a bare timing session or times a port or clock otherwise
than the block's own constraints, when a view is missing, when
the abstract or the outline differs from the layout, when a view's pins differ
from the netlist's ports, when a view belongs to another corner or its
clock-to-output delays do not rise from fast to slow, or when a SPEF is not
the nominal one scaled by its corner's factor.

The run takes about 2 minutes with 6 threads. ``make -j3 handoff THREADS=2``
runs three views at a time in about 1 minute.


Outline and placement
=====================

The block's bounding box is 4,308 x 2,872 um. The notch is the rectangle from
(2,153.76, 1,436) to (4,308, 2,872) um in the block's coordinates, and the L
is the rest. The block has no cell, wire, pin or supply shape in the notch.

The abstract says this in two ways. Its ``OVERLAP`` layer holds the two arms of
the L, the long arm from (0, 0) to (4,308, 1,436) um and the short arm from
(0, 1,436) to (2,153.76, 2,872) um, so that a tool that reads overlap shapes
lets another macro into the notch. Its obstructions are the same two arms on
every layer that the block uses, and none lies in the notch. If your floorplan
does not read overlap shapes, read the L from ``aardwolf_advb.outline.def``.

1. Place the PCS in the notch with a fixed placement status, by its
   coordinates. A macro placer that takes the block's bounding box as its
   footprint will not put it there. Keep the PCS inside the notch rectangle.
2. The block's PCS pins are on the notch's lower edge (``pcs_txk`` and
   ``pcs_txd`` on Metal2, x = 2,173.8 to 2,325.2 um), and ``clk_link`` is on
   its west edge (Metal3, y = 1,464.5 um). Leave the chip's wires from the
   PCS room to reach them, and keep the PCS's own pins facing them, so that
   the wires fit the PCS output budget.
3. The capture front end must sit against the west edge. The pixel input
   budget assumes that its registers are adjacent.
4. The AXI fabric's wires reach the south edge's west half (x = 806 to
   1,265 um). ``clk_axi``, ``rst_n`` and the test pins sit beside the AXI
   pins, from x = 1,264 to 1,347 um.


Routing over the block
======================

Over the L, Metal1 to TopMetal1 and the cuts up to TopVia2 are the block's.
Route nothing of the chip there. The block routes its signals on Metal1 to
Metal5 and its grid on Metal5 and TopMetal1. TopMetal2 over the block is the
chip's, except at the ten supply taps, and the notch is the chip's on every
layer.

Where the chip's TopMetal2 crosses the block, keep it off the taps of the other
net and observe the kit's rule TM2.bR. Two TopMetal2 lines that run side by
side for more than 50 um must stay 5 um apart where either is wider than
5 um. Every tap is 10 um wide, so the rule holds for every chip line that runs
beside a tap for more than 50 um. The two bars of one tap are 10 um apart, so
a chip strap that joins a tap must stay inside that tap's bar where it runs
beside the other net's bar, or keep 5 um from it.


Supply taps
===========

``VDD`` and ``VSS`` each enter at five TopMetal2 taps, four along the long
arm's centre line and one at the centre of the short arm. At each tap the
``VDD`` bar lies 10 um north of the ``VSS`` bar. The taps are the block's
supply pins in the abstract. Positions and sizes are those of the hand-off
run's abstract check. The currents come from the power-grid reports
(``grid/taps.rpt``) of the whole sign-off run of commit ``4445ee2``, at 1.25
times the corrected peak power of 35.8 mW. Each rail's taps carry 29.9 mA
at the peak power itself. The busiest tap, the short arm's ``VSS``, carries
0.185 of its share of the derated limit.

.. figure:: images/ir_drop_vss.png

   Static drop on ``VSS`` at the corrected peak power, the worst pin in each
   10 um bin, with the taps outlined in black. ``make grid-reports`` draws it
   (``grid/ir_drop_VSS.png``), and the copy here is that of commit
   ``4445ee2``. The worst drop, 3.8 mV, lies at the inner corner, where the
   clock roots and the frame builder sit farthest from the taps.

.. list-table::
   :header-rows: 1
   :widths: 10 8 24 24 16 18

   * - Tap
     - Net
     - x (um)
     - y (um)
     - Size (um)
     - Current at 1.25 x peak (mA)
   * - 1
     - VDD
     - 513.33 to 594.33
     - 721.31 to 731.31
     - 81 x 10
     - 8.68
   * - 1
     - VSS
     - 475.83 to 556.83
     - 701.31 to 711.31
     - 81 x 10
     - 8.02
   * - 2
     - VDD
     - 1,563.33 to 1,644.33
     - 721.31 to 731.31
     - 81 x 10
     - 9.15
   * - 2
     - VSS
     - 1,600.83 to 1,681.83
     - 701.31 to 711.31
     - 81 x 10
     - 9.08
   * - 3
     - VDD
     - 2,613.33 to 2,694.33
     - 721.31 to 731.31
     - 81 x 10
     - 7.88
   * - 3
     - VSS
     - 2,650.83 to 2,731.83
     - 701.31 to 711.31
     - 81 x 10
     - 7.41
   * - 4
     - VDD
     - 3,738.33 to 3,819.33
     - 721.31 to 731.31
     - 81 x 10
     - 2.57
   * - 4
     - VSS
     - 3,700.83 to 3,781.83
     - 701.31 to 711.31
     - 81 x 10
     - 2.45
   * - 5 (short arm)
     - VDD
     - 1,038.33 to 1,119.33
     - 2,144.48 to 2,154.48
     - 81 x 10
     - 9.06
   * - 5 (short arm)
     - VSS
     - 1,000.83 to 1,081.83
     - 2,124.48 to 2,134.48
     - 81 x 10
     - 10.38

1. Connect every tap. The short arm's single tap carries that arm's whole
   current.
2. The block's IR-drop limit covers the drop from its taps to its cells. The
   drop in the chip's grid up to the taps adds to it, so the chip's budget
   must leave the block its share.
3. Power in each mode, and the workloads that set it, are given in
   *Aardwolf-ADVB specification*, section Power. The at-speed BIST case is
   reported beside the functional peak as information.


Clocks
======

1. ``clk_link`` comes from the PCS.
2. ``clk_pix`` comes from the capture front end. It is asynchronous to the
   other two clocks.
3. ``clk_axi`` is ``clk_link`` divided by 2 in the chip's clock unit, and it
   must be the same net that clocks the AXI fabric. Do not give the block a
   divider of its own. In your SDC, declare ``clk_axi`` as a clock generated
   from ``clk_link`` divided by 2, so that paths between the two stay timed.
4. ``clk_axi`` and ``clk_link`` must reach the block's ports with their rising
   edges within 0.3 ns of each other, in either direction, at every corner.
   This is an integration limit. The block's timing holds only within it.
5. In scan shift the tester drives all three clock ports at 25 MHz, with
   ``clk_axi`` in phase with ``clk_link``.

The block's trees are built. The table gives each clock's arrival at the
block's flops, from its port, in the hand-off run. The port is undriven there,
and the arrivals carry the constraints' 5% derate, early and late. They are
the same in all three modes. The sign-off run, which drives each clock port
by an ``sg13g2_buf_8``, read mean arrivals 0.04 to 0.12 ns later (see the run
record of the hand-off).

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Clock
     - Corner
     - Flops
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - ``clk_link``
     - slow_1p08V_125C
     - 3,420 (3,425 in release 1.1)
     - 1.282
     - 1.444
     - 1.605
   * - ``clk_link``
     - typ_1p20V_25C
     - 3,420 (3,425 in release 1.1)
     - 0.801
     - 0.895
     - 0.994
   * - ``clk_link``
     - fast_1p32V_m40C
     - 3,420 (3,425 in release 1.1)
     - 0.531
     - 0.586
     - 0.650
   * - ``clk_axi``
     - slow_1p08V_125C
     - 1,075
     - 1.347
     - 1.479
     - 1.671
   * - ``clk_axi``
     - typ_1p20V_25C
     - 1,075
     - 0.846
     - 0.928
     - 1.054
   * - ``clk_axi``
     - fast_1p32V_m40C
     - 1,075
     - 0.565
     - 0.622
     - 0.704
   * - ``clk_pix``
     - slow_1p08V_125C
     - 2,082
     - 2.018
     - 2.322
     - 2.585
   * - ``clk_pix``
     - typ_1p20V_25C
     - 2,082
     - 1.251
     - 1.436
     - 1.600
   * - ``clk_pix``
     - fast_1p32V_m40C
     - 2,082
     - 0.825
     - 0.938
     - 1.039

Inside the block, ``clk_axi`` reaches its flops 0.035, 0.033 and 0.036 ns
after ``clk_link`` on the mean at the slow, typical and fast corners. This
adds to the offset between the two ports, which the 0.3 ns limit bounds.


Port budgets
============

Each budget counts from the mean arrival of the port's clock at the block's
flops, not from the clock port. The chip's register at the other end of each
port should therefore be clocked at that mean arrival, within the skew that
the chip allows itself. A smallest delay of 0 ns means that the chip's
register may be clocked no later than the block's mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - Ports
     - Clock
     - Edge
     - Input delay, max / min
     - Output delay, max / min
   * - ``pix<n>_rgb``, ``pix<n>_valid``, ``pix<n>_sol``, ``pix<n>_sof``
     - ``clk_pix``
     - West
     - 5.4 / 0 ns
     -
   * - ``pcs_txd``, ``pcs_txk``
     - ``clk_link``
     - Notch, lower edge
     -
     - 3.3 / 0 ns
   * - ``s_axi_*`` inputs
     - ``clk_axi``
     - South, west half
     - 10.3 / 0 ns
     -
   * - ``s_axi_*`` outputs
     - ``clk_axi``
     - South, west half
     -
     - 10.3 / 0 ns
   * - ``scan_in[0..2]``, ``scan_out[0..2]`` (shift)
     - ``clk_pix``
     - South
     - 10.3 / 0 ns
     - 10.3 / 0 ns
   * - ``scan_in[3..6]``, ``scan_out[3..6]`` (shift)
     - ``clk_link``
     - South
     - 10.3 / 0 ns
     - 10.3 / 0 ns
   * - ``scan_in[7]``, ``scan_out[7]`` (shift)
     - ``clk_axi``
     - South
     - 10.3 / 0 ns
     - 10.3 / 0 ns
   * - ``rst_n``
     - none
     - South
     - 9.411 ns to the synchronisers without a hold check (func, bist), and
       10.3 / 0 ns against each clock (shift)
     -
   * - ``test_mode``, ``scan_en``
     - none
     - South
     - static in each mode
     -

In the shift mode every pixel, PCS and AXI port has a delay of 10.3 ns
against the 40 ns shift clock. ``scan_in`` reaches only the scan data pins of
the chains' first flops, so in func and bist it is untimed, and ``scan_out`` is
0 there.


Timing views
============

The views are Liberty models of the whole block, written by OpenROAD's
``write_timing_model`` from the routed layout. Each view is one mode at one
corner, written in a session that loads only that corner's Liberty and reads
that corner's SPEF. With several corners loaded, the fast view would take the
slow corner's clock-to-output delays and hide hold misses at the chip level.
Time each mode of the chip with the views of that mode.

Each view contains:

1. Setup and hold arcs from each input port to its clock port, with the
   block's clock tree inside them.
2. Clock-to-output arcs from each clock port to its outputs, early and late,
   as tables of the output load.
3. The arrival of each clock at the block's registers, as
   ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock pins.
   They give the earliest and latest arrival over the flops' and SRAMs'
   clock pins without the 5% derate, so that the chip's own derate applies
   to them.
4. The smallest period and pulse width of each clock, and each pin's
   capacitance and limits.

The views leave out what a cell model cannot carry:

1. The exceptions between ``clk_pix`` and the other two clocks. Every
   crossing inside the block is bounded by ``set_max_delay
   -ignore_clock_latency`` with no hold check, and ``write_timing_model``
   writes no arc for a path that stays inside the block. Sign-off checked
   these crossings, and the chip must declare ``clk_pix`` asynchronous to
   ``clk_link`` and ``clk_axi``.
2. The reset's own bound. ``rst_n`` shows setup arcs against each clock, and
   in the shift mode hold arcs as well. Time ``rst_n`` in the chip as the
   block's SDC does, with a bound of one ``clk_link`` period and no hold
   check.
3. Clock definitions, uncertainties and the limit between ``clk_axi`` and
   ``clk_link``. The views only name the clock pins. Your SDC declares the
   clocks, the divider and the 0.3 ns limit.
4. Case analysis on ``test_mode``, ``scan_en`` and the BIST enable. Each
   view is written with its mode's values, so these pins have no arcs.
5. The port drivers. The views are written from SDCs without their
   ``set_driving_cell`` lines, because ``write_timing_model`` would count the
   driving cell into every arc and those lines name the slow library's cells.
   The chip's own drivers are timed with the chip.

The SPEFs are for flat timing of the chip. The typical one is the flow's own
extraction with its nominal rules. The slow and fast ones are the same
extraction with every capacitance scaled by 1.12 and 0.88, the spread of the
kit's maximum and minimum extraction rules that sign-off applies to these
rules. Resistance is not scaled. To time the block flat, read each corner's
SPEF with ``read_spef -path`` for the block's instance.

The sessions that write the views see the worst setup slack at the slow
corner and the worst hold slack at the fast corner that the run record of the
hand-off lists. They differ from sign-off's by up to 0.07 ns, because the ports
are undriven there and the parasitics are the flow's own.


Reset
=====

1. ``rst_n`` is asserted asynchronously and released inside the block through
   a synchroniser in each clock. The chip needs no reset sequencing between
   the block's clocks.
2. Hold ``rst_n`` low for at least 100 ns with all three clocks running. The
   length is derived in *Aardwolf-ADVB specification*, section Reset.
3. Asserting ``rst_n`` cuts a frame in flight. The PCS then sees IDLE,
   without the frame's end of frame.
4. In ``test_mode`` the block's registers follow ``rst_n`` directly, so the
   tester controls reset.


PCS
===

1. The block sends one 32-bit word per ``clk_link`` cycle with four K flags.
   ``pcs_txd[31:24]`` is the first byte on the line.
2. The PCS keeps the running disparity. The block always sends each end of
   frame in its form for negative disparity, and the PCS must replace the
   second character when the disparity is positive.
3. The block's output registers sit at the inner corner, beside the PCS pins.
   The output budget leaves the rest of the cycle to the PCS's input setup
   and the wire.
4. Containers are well formed at the port for each source in release 1.1.
   Every SOFi3 is followed by exactly one frame of its source that ends with
   EOFt before the source's next SOFi3, across BISTs, line drops, short
   containers and framing errors, and a close frame is sent only for a
   container whose SOFi3 has left the port. In release 1.0 a BIST could
   leave a container without its EOFt, or send a close frame for a
   container that never opened, so a receiver of release 1.0 had to ignore
   a close frame after an EOFt of the same source (*Aardwolf-ADVB
   specification*, section Frame formats, Containers at the port).


Scan
====

Every flop of the block is a scan flop, stitched into eight chains, each within
one clock domain. The lengths are those of ``make scan-flush`` on the final
netlist of the hand-off run, which shifted 512 bits through every chain without
an error. Release 1.1's are those of the same check on the ECO's netlist in its
release run (``make eco-own-checks``), also without an error.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Chain (``scan_in[i]`` to ``scan_out[i]``)
     - Clock
     - Flops
   * - 0, 1, 2
     - ``clk_pix``
     - 694 each
   * - 3, 4, 6
     - ``clk_link``
     - 855 each
   * - 5
     - ``clk_link``
     - 860 (855 in release 1.0)
   * - 7
     - ``clk_axi``
     - 1,075

1. Shift with ``test_mode`` = 1 and ``scan_en`` = 1, all three clocks at
   25 MHz, ``clk_axi`` in phase with ``clk_link``. Drive ``scan_in`` after
   the falling edge. A bit driven into chain *i* appears on ``scan_out[i]``
   after as many rising edges as the chain has flops.
2. Capture with ``test_mode`` = 1 and ``scan_en`` = 0, at the shift
   frequency. The block has no SDC of its own for capture.
3. In functional use ``test_mode`` and ``scan_en`` are 0, and ``scan_out`` is
   0.
4. Scan does not reach inside the SRAMs, which the memory BIST tests.
5. Video in flight can be shifted out. The chip's test-access policy governs
   who may do so.


Memory BIST
===========

The BIST tests all 15 SRAM macros at once, at speed on ``clk_link``. You run it
through the AXI registers, with all three clocks running.

1. Read ``BIST_STATUS`` (0x01C) and wait until busy is 0.
2. Write 1 to ``BIST_CONTROL`` (0x018). Video stops at the end of the line
   in flight, and every queued line is lost.
3. Poll ``BIST_STATUS`` until done is 1 and busy is 0. The run takes the
   number of ``clk_link`` cycles given in *Aardwolf-ADVB interface*, section
   BIST, with the link idle, and at most 1,066 cycles more (586 on the
   derivative) when it starts while video runs. Set your poll's time-out
   from that sum.
4. Read fail in ``BIST_STATUS``. If it is 1, ``BIST_FAIL_MAP`` (0x020) shows
   the failing macros and ``BIST_FAIL_ADDR`` (0x024) the first failing
   address.

Each enabled source resumes at its next ``sof``. The other cases, such as a
start while a source has stopped in mid-line, are given in the same section
of the interface.


Estimates
=========

Figures that rest on the SRAM's abstract LEF, or on its typical-corner power
data, are estimates. These are the SRAM share of the block's power, IR drop
and current density, and the BIST power. The SRAM's internal grid is not
analysed.
