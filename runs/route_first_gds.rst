First pass to GDS
=================

The flow now runs from synthesis to GDS: placement with repair, clock trees, global routing judged
before detailed routing, antenna repair, fill, detailed routing, an ECO on the routed layout, and the
hand-off database, DEF, netlist and GDS. The GDS merges the kit's cell and SRAM layouts with the routed
DEF. Sign-off timing (``slack``, ``electrical`` and ``clocks``) ran on each final DEF below.

1. Metal2 to Metal5, column channel 110 um: detailed routing left no signal marker. Sign-off slack passed;
   electrical failed because the eight ``scan_out`` ports met their AND gates with no buffer. Port
   buffering leaves out ports that are constant in the functional mode; the placement stage now buffers
   them.
2. Metal1 to Metal5: sign-off slack failed on removal in scan shift, ``rst_n`` to
   ``u_clkrst.u_reset_axi.u_sync.stage1_q`` and ``stage2_q``, by 0.028 ns at the fast corner. The flow
   timed only the functional constraints, in which ``rst_n`` has no removal check. The shift and BIST
   constraints now join from the clock trees on, each at both corners, so that every repair sees them.
3. The trunks failed the project's trunk check (see the clock record); the first buffers moved beside the
   ports and the trunk layers were fixed per net. Sign-off passed with 7 ps of hold.
4. Metal3's global-route adjustment went to 0 (see the congestion record). Sign-off passed with 0.5 ps of
   hold: the flow read hold 35 ps better than sign-off on a scan shift path in ``u_ingest1``.
5. The hold margin of the repairs went from 0.05 to 0.10 ns, and the ECO now repairs hold under 0.06 ns.
   Sign-off then missed setup by 0.007 ns from ``u_slot_1_1.u_sram/B_DOUT[11]`` to
   ``u_slot_1_1.rdata_q[11]``: ``B_CLK``, matched to the mean of its capture registers, arrived 0.28 ns
   after that one. ``B_CLK`` is now matched to the earliest capture register.
6. Sign-off electrical failed on ``rst_n``: hold repair on the routed layout had moved the reset bypass
   mux ahead of the port's buffer. The ports' own nets are now kept from repairs.
7. The final run: all three sign-off groups passed.

===  ==============  ==========  ==========  ========  =======  =============  ==================
run  stage           setup WNS   hold WNS    overflow  markers  cell area      sign-off timing
===  ==============  ==========  ==========  ========  =======  =============  ==================
1    route           +0.176 ns   +0.021 ns   0         37       803,576 um2    electrical fails
2    route           +0.288 ns   +0.026 ns   0         37       804,726 um2    slack fails
3    after ECO       +0.234 ns   +0.013 ns   0         37       804,162 um2    passed, hold 7 ps
4    after ECO       +0.174 ns   +0.035 ns   0         37                      passed, hold 0.5 ps
5    after ECO       +0.082 ns   +0.128 ns   0         37       822,139 um2    setup -0.007 ns
6    after ECO       +0.298 ns   +0.127 ns   0         37                      electrical fails
7    global route    +0.242 ns   +0.047 ns   0                  805,880 um2
7    route           +0.277 ns   -0.013 ns   0         37       805,886 um2
7    after ECO       +0.275 ns   +0.126 ns   0         37       813,800 um2    passed
===  ==============  ==========  ==========  ========  =======  =============  ==================

Slacks are the flow's own, on its extraction, worst over every mode and corner that it loaded (only the
functional mode in runs 1 and 2). TNS is 0 in every row but run 7's route (-0.055 ns hold). The cell area
leaves out fill. In run 7 the ECO repaired hold with buffers and routed 2,089 nets again. Sign-off timing of
run 7: setup +0.256 ns (``func`` and ``bist``, slow), hold +0.110 ns (``shift``, fast), 63 of 63 slack
items, 28 of 28 electrical items and 33 of 33 clock items passed. Setup read 19 ps and hold 16 ps worse at
sign-off than in the flow.

The 37 router markers are not wires. Each is a pin on the notch's edges (``clk_link`` and the 36 PCS
pins) that touches the die boundary, which the router's checker counts as an obstruction of the notch. No
wire can mend them. Sign-off's routing check was not run, so it is open whether it counts them too.

Not run: DRC, LVS, antenna on the GDS, IR drop, power and the other sign-off groups.
