Clock gate placement
====================

The power patch of release 1.2 adds 48 clock gates to the 111 of release 1.1, and each gate must sit behind
the clock gate wrapper, with its scan enable, near the registers that it gates. ``make gate-placement``
checks the placement of every ``sg13g2_slgcp_1`` in a routed layout. It traces the gate through the clock
buffers below it to its flops, takes the centres of the gate and of the flops from the layout's DEF, and
measures the Manhattan distance from the gate to the flops' centroid. A gate fails when that distance is
over the larger of 50 um and half the flops' spread (the largest distance from the centroid to one of the
flops), or when no flop lies behind it.

You run it on a level's sign-off run with the settings that ``make power-analysis`` takes::

  make gate-placement CHECKS_DIR=build/eco1/checks IR_RUN_DIR=build/signoff/aardwolf_advb_eco1

``GATE_PLACEMENT_GATES`` takes a list of patterns, in which ``*`` matches any text and brackets stand for
themselves (``u_csr.g_source[*].u_gate_cfg``). ``GATE_PLACEMENT_LIMIT_UM`` and
``GATE_PLACEMENT_SPREAD_RATIO`` set the two bounds. The check writes ``gate_placement.csv`` and
``gate_placement.log`` into the level's power checks folder, and ``make power-analysis`` adds the same
figures to its tables as *Clock gates by placement*. ``make power-analysis-selftest`` shows the check
failing on a missing layout, on a gate 150 um from its flops' centroid against a bound of 100 um, on a gate
without flops and on a pattern that names no gate (14 of 14 cases pass).

Bound
-----

The floor of 50 um is under the median spread of the flops that one leaf buffer drives, which is 54 um in
release 1.1 and 57 um on the power level. A gate that close to its flops' centroid adds no reach to the
tree below it. Above the floor, a gate at a distance d from the centroid of flops spread over s reaches its
farthest flop over at most d + s, against s from the centroid. Half the spread lets the gated tree reach at
most half again as far as from the centroid. Release 1.1's 111 gates, which the placer put where it chose,
keep to that bound with a largest ratio of 0.49 (``u_ingest0.u_gate_apply``).

Runs
----

Release 1.1 passes on the layout of its release run (``aardwolf_advb_eco1``)::

  Worst gate against its bound: u_ingest0.u_gate_apply.u_cell, 348.9 um from its flops' centroid, bound 353.7 um
  Checked 111 gates against the larger of 50 um and 0.5 times their flops' spread: 0 over
  gate placement: PASS

The power level was read from a partial sign-off run of its layout (``lp_quick2``, groups ``slack``,
``electrical``, ``power``, ``clocks`` and ``sdc``, 16.963 mW by the sign-off command), whose final DEF is
the level's own. The run has no grid analysis, so ``make grid-power`` analysed it first with the same
settings (corrected power 25.824 mW). The power analysis then ran with the level's synthesized netlist::

  make grid-power CHECKS_DIR=build/lp/checks IR_RUN_DIR=build/signoff/lp_quick2
  make power-analysis CHECKS_DIR=build/lp/checks IR_RUN_DIR=build/signoff/lp_quick2 \
    POWER_ANALYSIS_SYNTH=build/lp/flow/synth/aardwolf_advb.synth.v
  make gate-placement CHECKS_DIR=build/lp/checks IR_RUN_DIR=build/signoff/lp_quick2

The check fails at 8 of the 159 gates, 4 of them the patch's::

  u_ingest4.u_gate_pixel.u_cell at (850.8, 81.3) um: 810.4 um from the centroid of its 105 flops, spread 1097.0 um, bound 548.5 um, FAIL
  u_mbist.u_gate_busy.u_cell at (2188.1, 962.0) um: 769.6 um from the centroid of its 100 flops, spread 1038.4 um, bound 519.2 um, FAIL
  u_csr.u_gate_read.u_cell at (1862.2, 296.7) um: 724.2 um from the centroid of its 32 flops, spread 1437.9 um, bound 718.9 um, FAIL
  u_sched.u_gate_credit.u_cell at (2264.9, 1128.3) um: 669.4 um from the centroid of its 100 flops, spread 936.0 um, bound 468.0 um, FAIL
  u_rdmux.stage1[4].u_gate_stage1.u_cell at (1081.7, 750.3) um: 651.4 um from the centroid of its 32 flops, spread 1172.1 um, bound 586.0 um, FAIL
  u_ingest1.u_gate_word.u_cell at (641.0, 1544.1) um: 545.5 um from the centroid of its 42 flops, spread 906.8 um, bound 453.4 um, FAIL
  u_csr.g_source[3].u_gate_cfg.u_cell at (1446.5, 104.0) um: 533.5 um from the centroid of its 21 flops, spread 721.7 um, bound 360.8 um, FAIL
  u_csr.g_source[1].u_gate_snap.u_cell at (2419.4, 281.6) um: 494.7 um from the centroid of its 64 flops, spread 804.2 um, bound 402.1 um, FAIL
  gate placement: FAIL

The patch's rows of the power level's generated table (*Clock gates by placement*) follow. All 48 gates sit
behind the wrapper (``u_cell``) and take ``scan_en`` on ``SCE``.

========================================  =====  ============  ===========  ==============  =====  ================  ================  =====
gates                                     count  clock         worst index  location (um)   flops  to centroid (um)  flop spread (um)  ratio
========================================  =====  ============  ===========  ==============  =====  ================  ================  =====
``u_ingest*.u_gate_pixel``                5      ``clk_pix``   3            1049.5, 364.8   105    857.7             2253.1            0.38
``u_mbist.u_gate_busy``                   1      ``clk_link``  -            2188.1, 962.0   100    769.6             1038.4            0.74
``u_sched.u_gate_credit``                 1      ``clk_link``  -            2264.9, 1128.3  100    669.4             936.0             0.72
``u_rdmux.stage1[*].u_gate_stage1``       5      ``clk_link``  4            1081.7, 750.3   32     651.4             1172.1            0.56
``u_fb.u_gate_frame``                     1      ``clk_link``  -            2069.5, 1453.4  294    269.6             932.4             0.29
``u_poster.g_meta[*].u_gate_meta``        15     ``clk_link``  4            1364.4, 1547.9  23     258.1             648.3             0.40
``u_csr.u_gate_late``                     1      ``clk_link``  -            2242.8, 727.6   16     101.8             498.1             0.20
``u_poster.u_gate_handshake``             1      ``clk_link``  -            710.6, 1506.3   150    61.4              511.6             0.12
``u_slot_*.u_gate_capture``               15     ``clk_link``  0, 1         1455.1, 2424.9  32     46.6              346.7             0.13
``u_poster.u_gate_last``                  1      ``clk_link``  -            2365.2, 1033.8  90     16.9              232.7             0.07
``u_fb.u_gate_grant``                     1      ``clk_link``  -            2158.8, 1260.6  14     15.9              357.3             0.04
``u_poster.u_gate_post``                  1      ``clk_link``  -            2686.8, 1007.4  37     15.4              621.4             0.02
========================================  =====  ============  ===========  ==============  =====  ================  ================  =====

The four patch gates over the bound lie beside few of their flops:

* ``u_sched.u_gate_credit`` lies within 160 um of the 10 flops of ``b_frame_q`` and ``b_pending_q``, while
  the 90 of ``credit_q`` lie 460 um or more to the south.
* ``u_mbist.u_gate_busy`` has 16 of its 100 flops within 100 um, and the median flop lies 1,031 um away.
* ``u_ingest4.u_gate_pixel`` sits at the west end of its unit, and 77 of its 105 flops lie over 400 um
  away, among them the 64 event counters (``dropped_q``, ``framing_q``, ``malformed_q``, ``posted_q``).
* ``u_rdmux.stage1[4].u_gate_stage1`` lies at least 390 um from each of its 32 ``source_word`` flops,
  which stand in a column from y 40 to 1,469 um.

The layout also moved four of release 1.1's gates away from their flops:

====================================  ==================================  ==================================
gate                                  release 1.1: to centroid (ratio)    power level: to centroid (ratio)
====================================  ==================================  ==================================
``u_csr.u_gate_read``                 447.4 um (0.33)                     724.2 um (0.50)
``u_ingest1.u_gate_word``             38.2 um (0.12)                      545.5 um (0.60)
``u_csr.g_source[3].u_gate_cfg``      10.3 um (0.07)                      533.5 um (0.74)
``u_csr.g_source[1].u_gate_snap``     379.3 um (0.33)                     494.7 um (0.62)
====================================  ==================================  ==================================

Note that the centroid can lie far from every flop of a group that is split. Each of the five
``u_ingest*.u_gate_pixel`` gates drives its unit's line state and its event counters, which the placer put
mostly along the south edge, so the flops spread over 1.1 to 2.7 mm. ``u_ingest2.u_gate_pixel`` lies 255 um
from its centroid (ratio 0.11) and still 382 um from its nearest flop. The ratio cannot judge such a group,
and one gate for each cluster would.

Not checked
-----------

No gate of either level lacks flops. The check is not among the power level's own checks, because the
level's layout fails it. It does not look at the buffers below a gate or at the timing of the gated
paths, and the power level's figures come from a partial sign-off run.
