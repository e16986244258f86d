Derivative fit study
====================

The derivative puts its 15 slots on the kit's 512 x 32 two-port SRAM (685.49 x 219.77 um) and takes an L
of its own at 52% utilisation (*Aardwolf-ADVB specification*, section Derivative aardwolf_advb_d640,
Outline and macros). ``make d640-fit-study`` runs ``scripts/fit_study.py`` with the level's settings
(``d640/config.mk``). The figures below come from that run on commit ``fc379ab``'s layout.

First synthesis
---------------

The derivative's RTL (``d640/rtl.patch`` on ECO 2's) synthesised to 29,258 cells and 6,570 registers by the
synthesis report (``build/d640/flow/reports/synth_results.txt``), against 29,395 cells and 6,589 registers
for ECO 2's RTL. The sign-off command counts 29,243 cells (``synth_cells``) against release 1.3's 29,380.
Either way the derivative has 0.5% fewer cells, well inside 5%. The 19 registers fewer are the
address bits that 512-word slots drop in the ingest units' word counters and write addresses and in the
BIST controller. ``TABLE_DEPTH`` stays 28.

Channels from release 1.3's wires
---------------------------------

``scripts/channel_crossings.py`` counted the routed wires across cuts of release 1.2's final layout,
which release 1.3 keeps (cuts in ``d640/layout.mk``). Each channel is sized for its busiest cut at half
of the router's usable tracks: 3.75 upright tracks per um (Metal2 and Metal4) and 4.4 level tracks per um
(Metal3 and Metal5, less the straps).

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 20 20

   * - Channel
     - Release 1.3 width
     - Busiest cut
     - Need at half the tracks
     - Derivative
   * - Short arm's read-bus channel
     - 352 um
     - 343 wires
     - 183 um
     - 185 um at least (192 um drawn)
   * - Column channel
     - 110 um
     - 159 wires
     - 85 um
     - 110 um, kept for the grid's strap pieces
   * - Ingest strip
     - 300 um
     - 68 wires
     - 36 um
     - 40 um, wires alone
   * - Long arm's pin channel
     - 110 um
     - 317 wires
     - 144 um
     - 150 um
   * - Short arm's upper pin channel
     - 80 um
     - 189 wires
     - 86 um
     - 150 um, with source 0's ingest cells
   * - South strip
     - 116 um
     - 280 wires
     - 127 um
     - 160 um, with source 4's ingest cells
   * - Corner channel
     - 652 um
     - 624 wires
     - 333 um
     - 493 um

Release 1.3's ingest strip of 300 um carried only 68 wires. It held the ingest units' cells, which on the
derivative stand in the pin channels beside their slots. The strip keeps 40 um for the pixel pins' wires,
and its rows beside the macro rows are removed (``STRIP_ROWS_REMOVED``). A first layout without that
removal put ingest registers in the 20 um that the macros' halos leave there, and the spare plan then had
unit cells that no cluster could reach with room for its flop.

Outline
-------

::

   Cells placed 756,149 um2 (build/d640/flow/3_place.def), final 834,560 um2 (build/d640/final/aardwolf_advb.def), fillers aside
   L core for 52% at the middle of the two: 5,875,206 um2
   Derived outline 3466.08 x 2310.72 um (8,009,140 um2), notch 1733.28 x 1155.36 um, L core 5,875,624 um2; utilisation placed 51.33%, final 52.66% (band 51% to 53%): within
   Level outline 3468.00 x 2312.00 um (8,018,016 um2), notch 1734.24 x 1156.00 um, L core 5,878,905 um2; utilisation placed 51.30%, final 52.63% (band 51% to 53%): within

The level's outline, 3,468 x 2,312 um, is the next exact 3:2 box above the derived one on whole microns. The
final cells include the 1,144 spares. An earlier layout of the same outline, before the scan-enable
buffers were kept at their built size, had 830,830 um2 of final cells (52.57%). The goal on ``die_area_um2`` holds it at 8,018,016 um2, under the
locked ceiling of 12,372,576 um2.

Arrangements
------------

Each arrangement was judged on the level's outline. The four are release 1.3's rows with its strips (A),
with the strips at the need above (B), four rows in the long arm with source 0 alone in the short arm (C),
and the chosen strips (D).

::

   A: release 1.3's rows and strips: does not fit; tightest short arm width 1713.6 um for 2081.0 um (-367.4)
   B: release 1.3 rows, strips at measured need: fits; tightest short arm width 1713.6 um for 1700.2 um (+13.4)
   C: four rows in the long arm, source 0 alone in the short arm: does not fit; tightest long arm height 1130.2 um for 1269.4 um (-139.2)
   D: chosen rows and strips: fits; tightest short arm width 1713.6 um for 1706.0 um (+7.6)
   fit study: PASS

The short arm's width limits every arrangement that keeps two sources there. Release 1.3's strips need
2,081 um against 1,714 um. Four rows in the long arm need 1,269 um of height against 1,130 um. The chosen
arrangement keeps release 1.3's rows and data flow: sources 2 to 4 in three rows of three in the long arm,
sources 0 and 1 in three rows of two in the short arm, the short arm's read buses dropping through the
bus channel straight into the corner channel, and the corner logic below the PCS pins. It fits with
7.6 um to spare across the short arm.

Not checked
-----------

The channel needs rest on one routed layout of release 1.2, at the cuts listed. Pin access at the 512-word
macro's pin edge was not counted separately; the macro's pins lie on the same 685.49 um edge as the
1,024-word macro's.
