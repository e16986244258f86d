First whole sign-off run
========================

The first whole ``signoff run`` judged the routed layout that the flow wrote at 19:46 on the RTL of commit
``c0c3a7f`` (``TABLE_DEPTH`` 28). The layout scripts of that run were not yet committed, so the run shows
where the design stood and is not a result of the repository as it landed. Every mode (``func``, ``shift``,
``bist``) was timed at the slow, typical and fast corners. The run took 47 minutes with 6 cores, 42 of them
in DRC with the kit's extra rules.

Verdict: ``SIGNOFF FAIL``, 27 checks passed, 3 failed (``structure``, ``constrained``, ``record``), 4 not
applicable (``frozen``, ``rebuilt``, ``levels``, ``faults``).

Failed items
------------

::

   FAIL  structure    4 of 6 items passed
           fail constant_output: s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
           fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[24] and 8 more
   FAIL  constrained  24 of 26 items passed
           fail crossings/func: clk_link to clk_pix: no bound on the paths to u_ingest0.act_hlast_q[8]$_DFF_PP0_/SCD, ...
   ERROR record       runs/signoff.csv has no row for aardwolf_advb

Cause and fix
-------------

1. ``structure``: the AXI responses are always OKAY, and address bits 1:0, ``s_axi_wdata[31:24]`` and
   ``s_axi_wstrb[3]`` are unread, as the interface specification states. They are now listed under
   ``[[allow]]`` with that reason.
2. ``constrained``: every ``scan_in`` had its input delay on ``clk_link``. The heads of the three ``clk_pix``
   chains then read a ``clk_link`` input, which the check counts as an unbounded crossing. Each ``scan_in`` is
   now timed on its chain's clock (0 to 2 ``clk_pix``, 3 to 6 ``clk_link``, 7 ``clk_axi``) in all three modes.
   ``signoff run --early`` on the same layout then passed ``constrained`` (26 of 26), ``sdc`` (31 of 31) and
   ``exceptions`` (3 of 3).
3. ``record``: the next whole run is made with ``--record``.

Figures of this run
-------------------

==============================  =================================================
figure                          value
==============================  =================================================
setup slack                     +0.261 ns (func, slow_1p08V_125C, clk_link)
hold slack                      +0.055 ns (every mode, fast_1p32V_m40C)
clock skew                      0.382 ns
port skew                       0.195 ns
clock slew (typical)            73 ps
power (test=sustained, typical) 26.5 mW, of which clock 8.5 mW and macros 1.2 mW
IR drop                         0.223% (2.67 mV), limit 1.6%
DRC, router markers             0, 0
synthesized cells               30,191 (size limit 60,000 x 1.5)
placed cells                    44,234, cell area 805,969 um2
coverage                        99.2% of lines, 98.1% of branches
mutants                         28 of 30 (93.3%), control 15 of 20 (75.0%)
bench_line_cycles               1,012 (goal at most 1,024)
==============================  =================================================
