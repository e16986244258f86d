ECO 1 on the released layout
============================

ECO 1 adds one open-container flag per source to the frame builder (*Aardwolf-ADVB specification*, section
ECO 1). ``make eco-layout`` runs ``flow/eco1.tcl`` on the final database of release 1.0, as ``make final``
rebuilds it, and writes the ECO's database, DEF, netlist, GDS and picture into ``build/eco1/final``. The
stage took 42 seconds on 8 threads. Its output DEF and netlist were byte-identical when the stage ran again in
a second build folder. The sign-off figures below come from the whole ``signoff run --record`` of the ECO
level on that layout (``build/signoff/aardwolf_advb_eco1``), and the released figures from the release run of
``f5645ec``.

What the script did
-------------------

The change is mapped by hand. The script finds the builder's grant registers and the cone of
``sending_close`` by query, and reports:

::

   sending_close cone: 34 cells; granted_close enters at _47654_/A (sg13g2_nand2_1)
   Scan chain 5: 855 flops; granted_close feeds u_sched.b_frame_q\[19\]$_DFFE_PP0P_/SCD
   Clock leaf eco1_clkbuf_leaf_clk_link (sg13g2_buf_4) on clknet_6_31__f_clk_link, beside clkbuf_leaf_198_clk_link
   Scan chain 5: 855 flops before, 860 after
   New cells: 29, 671.3 um2; 263 fillers removed within 30 um of the start point, 3124.4 um2
   Routed again: 42 nets, 13 of them released ones; 37 router violations
   Antenna violations: 0

The 29 cells are 23 gates, the five flags as ``sg13g2_sdfrbp_1`` and one clock leaf buffer. Every leaf
beside the flags already drove eight pins, the fanout limit, so the flags got a copy of their neighbours'
leaf buffer on the same input net. The 37 router violations are the same 37 zero-area shorts between port
wires and the notch obstruction that the released route reports. Sign-off's DRC reads none of them.

Sign-off figures
----------------

The whole ``signoff run --record`` of the ECO level on commit ``1566d54`` took 55 minutes on 8 jobs, most of
it in the kit's extra DRC rules, and wrote the ECO level's 19 figures into ``runs/signoff.csv``.

::

   PASS  frozen       7 of 7 items passed, 342 s
           note: clock_tree: frozen.except allows 6 changes
   PASS  equiv        6 of 6 items passed, 69 s
   PASS  slack        63 of 63 items passed, 364 s
   PASS  rtl          7 of 7 items passed, 928 s
   PASS  drc          3 of 3 items passed, 3141 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aardwolf_advb_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The run's testbench was the patch before the CREDIT check of the BIST container runs was added; the release
run of release 1.1 ran the later patch.

=============================  ====================  ====================
figure                         release 1.0           ECO 1
=============================  ====================  ====================
cells_added                    (start)               29 (goal at most 35)
cells_removed                  (start)               0 (goal 0)
cells_resized, cells_moved     (start)               0, 0
nets_rerouted                  (start)               49 (goal at most 84)
setup slack, slow              +0.367 ns             +0.354 ns
hold slack, fast               +0.076 ns             +0.076 ns
new paths, flow's timing       none                  setup +5.003 ns, hold +0.179 ns (fast)
scan chain 5                   855 flops             860 flops
=============================  ====================  ====================

Of the 49 nets routed again, 42 carry a pin of a new cell: 29 new nets and 13 released ones (the grant
registers' outputs, ``starting[0]``, two reset nets, two scan-enable nets and the clock net that feeds the new
leaf). The router moved the wires of 7 more nets beside them (``_00218_``, ``_07905_``, ``_23473_``,
``_23533_``, ``_23534_``, ``clknet_leaf_199_clk_link`` and ``u_fb.line_open``), found by comparing each net's
routing in the two DEFs.

Setup slack fell by 13 ps. The new leaf buffer loads ``clkbuf_6_31__f_clk_link`` (7 to 8 loads, 70.3 to
81.2 fF, 0.184 to 0.190 ns), which also clocks ``u_fb.word_q``. Its paths into the CRC launch later, and
``u_fb.word_q[24]`` to ``u_fb.crc_q[17]`` went from +0.398 ns to +0.354 ns and is now the worst path. In
release 1.0 the worst path ended at the same register, from ``u_fb.crc_q[0]``, at +0.367 ns.
