Placement and early sign-off at RTL freeze
==========================================

The flow of commit ``76f3710`` (outline 4,308 x 2,872 um) was run to global placement and scan stitching,
and ``signoff run --early`` judged the placed DEF. The picture of the placed layout is
``doc/images/placement.png``, drawn by ``flow/picture.tcl``.

Placed timing
-------------

Setup in ``func`` at the slow corner (1.08 V, 125 C), with ideal clocks, 5% OCV and the specification's
uncertainties, after placement repair. The goal was within 5% of each period.

========  ==========  ===============================================================
clock     WNS         worst path
========  ==========  ===============================================================
clk_link  +0.459 ns   ``u_slot_2_0.u_sram`` (``B_CLK``) to ``u_slot_2_0.rdata_q[5]``
clk_pix   +3.458 ns   ``u_ingest2.post_slot_q[0]`` to ``u_ingest2.dropped_q[15]``
clk_axi   +2.826 ns   ``u_table.g_row[3].entry_state_q[38]`` to ``u_csr.rd_data_q[1]``
========  ==========  ===============================================================

TNS is 0 for every clock. The ten worst paths per clock are in the placement stage's reports.

Early sign-off
--------------

The run that CI makes on a clean checkout, on the placed DEF:

::

   PASS  lock         2 of 2 items passed
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed
   PASS  exceptions   3 of 3 items passed
   figures: timed_endpoints=64686 exceptions=37 excepted_endpoints=22704 max_delays_ns=62.879
   SIGNOFF PARTIAL aardwolf_advb (not signed off): 4 passed; not applicable: placement
