=================================
Aardwolf-ADVB integration notes
=================================

Aardwolf-ADVB is placed in the chip as one hard block with an L-shaped
outline. The SerDes PCS fills the block's notch, at the die edge by its
bumps. The capture front end sits against the block's west edge, and the
AXI fabric is reached from its south edge, across the die. These notes give
what the chip must provide to the block, and what it gets back.

The outline, the notch and the pin edges are given in *Aardwolf-ADVB
specification*, section Floorplan. Every port, with its clock, edge and
budget, is given in *Aardwolf-ADVB interface*, section Ports. The outline is
an estimate until RTL freeze. From then on the block's LEF is the reference
for its outline, pins and blockages.


Placement
=========

1. The PCS sits in the notch. The block has no cell, row, wire or pin there.
2. The block's PCS pins and ``clk_link`` lie on the notch's inner edges. Keep
   the PCS's own pins facing them, so that the wires fit the PCS output
   budget.
3. The capture front end must sit against the west edge. The pixel input
   budget assumes the front end's registers are adjacent.
4. The AXI fabric's wires reach the south edge's west half. The AXI budget
   assumes a path across the die. ``clk_axi``, ``rst_n`` and the test pins
   sit beside the AXI pins on the south edge.
5. The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for
   its grid. Route nothing of the chip over the block on those layers.
   TopMetal2 over the block is the chip's, apart from the block's supply
   taps.


Clocks
======

1. ``clk_link`` comes from the PCS.
2. ``clk_pix`` comes from the capture front end. It is asynchronous to the
   other two clocks.
3. ``clk_axi`` is ``clk_link`` divided by 2 in the chip's clock unit, and it
   must be the same net that clocks the AXI fabric. The block then sees the
   same ``clk_axi`` edges as the fabric. Do not give the block a divider of
   its own, or a second divider for the fabric.
4. ``clk_axi`` and ``clk_link`` must arrive at the block's ports with their
   rising edges within 0.3 ns of each other, in either direction, at every
   corner. The block's timing holds only within that limit.
5. In your chip SDC, declare ``clk_axi`` as a clock generated from
   ``clk_link`` divided by 2, so that paths between the two stay timed.
6. In scan shift the tester drives all three clock ports at 25 MHz.


Reset
=====

1. ``rst_n`` is asserted asynchronously and released inside the block
   through a synchroniser in each clock. The chip needs no reset sequencing
   between the block's clocks.
2. Hold ``rst_n`` low for at least the minimum given in *Aardwolf-ADVB
   specification*, section Reset, with all three clocks running.
3. Asserting ``rst_n`` cuts a frame in flight. The PCS then sees IDLE,
   without the frame's end of frame.
4. In ``test_mode`` the block's registers follow ``rst_n`` directly, so the
   tester controls reset.


Supply
======

1. ``VDD`` and ``VSS`` each enter at five TopMetal2 taps, four along the
   long arm's centre line and one at the centre of the short arm. Their
   positions are given in *Aardwolf-ADVB specification*, section Power, and
   their shapes in the block's LEF.
2. Connect every tap. The short arm's single tap carries that arm's whole
   current.
3. Keep 5 um between a TopMetal2 line of the chip and a tap where either is
   wider than 5 um and they run side by side for more than 50 um (the kit's
   rule TM2.bR).
4. The block's IR-drop limit covers the drop from its taps to its cells.
   The drop in the chip's grid up to the taps adds to it, so the chip's
   budget must leave the block its share.
5. The block's power-grid reports give its power, IR drop and current
   density at 1.25 times the peak workload's power. The at-speed BIST case
   is reported beside them as information.


PCS
===

1. The block sends one 32-bit word per ``clk_link`` cycle with four K flags.
   ``pcs_txd[31:24]`` is the first byte on the line.
2. The PCS keeps the running disparity. The block always sends each end of
   frame in its form for negative disparity, and the PCS must replace the
   second character when the disparity is positive.
3. The block's output registers sit at the inner corner, beside the PCS
   pins. The output budget leaves the rest of the cycle to the PCS's input
   setup and the wire.


Test
====

1. Full scan has 8 chains on ``scan_in`` and ``scan_out``, each within one
   clock domain. The interface gives each chain's clock.
2. ``test_mode`` = 1 and ``scan_en`` = 1 select scan shift. Both are 0 in
   functional use. ``scan_out`` is 0 outside ``test_mode``.
3. The SRAMs are tested by the memory BIST, which is started and read
   through the AXI registers and runs at speed on ``clk_link``.
4. Video in flight can be shifted out. The chip's test-access policy governs
   who may do so.


Hand-off
========

``make`` builds these views of the final layout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The block's layout, with the SRAM macros merged
   * - LEF
     - Abstract: outline, pins, supply taps and blockages
   * - Liberty
     - Timing views of the block, one per corner
   * - Netlist
     - The final netlist with scan stitched
   * - SPEF
     - Parasitics extracted from the routed layout
   * - SDC
     - One per mode: func, shift and bist
   * - Power-grid reports
     - Static IR drop per rail and current density in every supply wire and
       via

Every figure in these notes and in the specification is a target until the
project's table of targets and results shows it measured. Figures that rest on
the SRAM's abstract LEF, or on its typical-corner power data, are estimates.
These are the SRAM share of the block's power, IR drop and current density,
and the BIST power. The SRAM's internal grid is not analysed.
