Clock trees and SRAM clocks
===========================

The first tree built with the tree builder's stock settings reached a depth of 61 levels and 4.2 to
4.7 ns of insertion delay on ``clk_link``, with 1,527 buffers, because it kept 151 um between buffers on
a 4.26 mm die. With a slew limit of 0.15 ns at the slow corner and no buffer distance the depth fell to 5
to 9 levels and the insertion delay to 1.0 to 1.6 ns.

The builder gave the SRAM clock pins a shallower branch of their own. ``B_CLK`` arrived at 0.99 to 1.29 ns
while the read-capture registers ``rdata_q`` of the same slot were clocked at 1.47 to 1.66 ns (slow
corner). The clock stage now takes ``B_CLK``, ``A_BIST_CLK`` and ``B_BIST_CLK`` off ``clk_link`` before the
tree is built. Afterwards each macro's pins hang on a copy of a leaf buffer that clocks the slot's own
``rdata_q``, driven from that leaf's input net, and the copy is sized so that ``B_CLK`` meets the earliest
of the slot's ``rdata_q``. Matched to their mean at first, ``B_CLK`` ended 0.28 ns after one register on
the routed layout, and sign-off missed setup there by 0.007 ns (``u_slot_1_1.rdata_q[11]``). Leaves behind
a clock gate are excluded: a first try hung two macros on gated leaves, which would have stopped their
clocks with the gate. ``A_CLK`` stays on the builder's tree, since no ``clk_pix`` register stands near
most slots; it arrives before the ``clk_pix`` mean, which only adds hold margin at ``A_DIN``.

Once the macros were off the tree, ``clk_axi`` came out 0.08 to 0.36 ns earlier than ``clk_link``. Root
buffers on the earlier tree, each kept only if it brings the two closer, matched them.

=====================================  ================  =================
slow corner                            macros on tree    final tree
=====================================  ================  =================
``B_CLK`` after earliest ``rdata_q``   0.2 to 0.5 ns     0.032 ns, latest
``clk_axi`` minus ``clk_link``, mean   +0.027 ns         +0.033 ns
=====================================  ================  =================

The link and pixel trunks, from each port to its first buffer level, carry a rule of twice the least
width and spacing on Metal4 and Metal5. The place-and-route tool's hook holds these nets to those two
layers, and each port's first buffer stands 20 um inside the core. Without that, the ``clk_pix`` trunk ran
95 um along the die edge beside the pixel pins at the least width, and both trunks had short Metal3 jogs.
A clock layer range on all clock nets above the leaves left a gcell beside the grid's via stacks a track
short, so it was dropped. The clock pins stand midway between two Metal5 straps: ``clk_pix`` in line with
a strap had sent its trunk round the strap's end at the least width. The project's trunk check passes on
the final layout for both clocks.

Sign-off's clock group passed on the final layout: largest clock-pin slew 72 ps at the typical corner,
port skew 0.174 ns, mean arrivals of ``clk_link`` and ``clk_axi`` 1.604 and 1.663 ns at the slow corner
(59 ps apart; the flow's own figure was 33 ps).
