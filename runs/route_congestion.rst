Global-route congestion
=======================

The first global route, on the first floorplan with the placement density at 0.60 and the layer
adjustments advised for detailed-routing speed (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), ended
with 32,291 overflowed tracks. The worst area, at twice what detailed routing can fill, lay at the notch's
inner corner (2,131 um, 1,339 um). Lower adjustments cut the overflow but not that spot, so the cause was
the floorplan, not the settings.

The placement picture showed why. The long arm's third macro column (slots ``u_slot_2_2``, ``u_slot_3_2``
and ``u_slot_4_2``) stood under the notch's inner corner. Between its top and the notch edge only 44 um
were left for the PCS pins, the corner logic and every wire between the short arm's logic and the long
arm's. ``u_slot_2_2`` also faced its pin edge to the notch. The east half of the long arm held no cell.

Each step below followed from the congestion map and the overflow report of the run before it.

1. The third column moved 300 um east of the short arm's edge, so a macro-free corner channel of 640 to
   720 um lies under the notch's corner. The remaining overflow sat in the 20 um gaps between macro
   columns (1,243 of 1,954 tracks) and in the long arm's pin channel.
2. The columns stand 110 um apart. At 80 to 100 um the power grid placed an extra TopMetal1 strap piece in
   the gap, whose end vias overlapped a rail's via stack and left 6 cut markers after detailed routing.
3. The long arm's rows were turned: the south row faces the south strip and the two rows above face each
   other across a 110 um channel, so no pin edge faces the notch. The floorplan check now fails any pin
   edge that faces the notch.
4. The placement density dropped to 0.30. At 0.45 the logic packed into the corner channel and the mouths
   of the pin channels.
5. Signals route on Metal1 to Metal5, as the requirements allow, with 0.4 of Metal1 kept for the cells'
   pins. Without Metal1 one to five gcells at the mouth of the long arm's pin channel stayed over
   capacity whatever the placement.

================================  ===========  ====================================
run                               overflow     worst area against what fits
================================  ===========  ====================================
first floorplan, density 0.60     32,291       2.01 times, inner corner
adjustments lowered, 0.45         4,985        2.03 times, inner corner
corner channel                    1,954        column gaps, long arm channel
column channel 60 um              215 to 330   long arm channel, south strip
density 0.30, Metal2 to Metal5    0 to 5       1.15 times, long arm channel mouth
density 0.30, Metal1 to Metal5    0 to 1       1.00 times
Metal3 adjustment 0, final        0            0.99 times
================================  ===========  ====================================

6. Metal3 keeps no tracks in reserve. At 0.05 a single gcell at the mouth of the long arm's pin channel
   stayed one track over in some runs while its tracks were free.

The final adjustments are 0.4, 0.15, 0, 0.05 and 0.05 on Metal1 to Metal5. Detailed routing takes 10 to
16 s, so the higher adjustments advised for routing speed were not needed.

Not tried: placement regions for the inner-corner units and the ingest units. Holding only the read mux's
second stage at the corner raised the wire length by 17% and the overflow to 9.
