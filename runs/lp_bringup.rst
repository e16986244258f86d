Power level on release 1.1's RTL
================================

The power level of release 1.2 (``aardwolf_advb_lp``) was brought up before its power patch, with an empty
``lp/rtl.patch``, so its RTL is release 1.1's. ``make lp-final THREADS=8`` ran the released stages in
``build/lp/flow`` with the level's file list and ``lp/config.mk``, which then named no setting. The figures
below are the baseline that the power patch is measured against. Synthesis gave the same netlist as ECO 1's
synthesis, byte for byte (30,240 cells, 6,582 registers).

Flow
----

The whole flow took 3 minutes 15 seconds on commit ``a10fcc5``:

::

   1_synth: 6 s
   2_floorplan: 1 s
   3_place: 11 s
   4_cts: 61 s
   5_route: 56 s
   6_final: 30 s

The floorplan is the released one. ``make lp-floorplan-compare`` read both floorplan DEFs:

::

   part         release   level differences
   outline            1       1           0
   pins             301     301           0
   macros            15      15           0
   grid VDD       61503   61503           0
   grid VSS       63828   63828           0
   floorplan compare: PASS, outline, pins, macros and supply grid as released

Its self-test failed the comparison on copies with a signal pin, a macro, a Metal5 strap piece or the
outline's first corner moved one track (``floorplan-compare-selftest: 6 passed, 0 failed``).

Antenna on scan_en
------------------

The first final layout kept one antenna violation, which release 1.0's layout does not have:

::

   Net: scan_en
     Pin:   scan_en_buffer_3_0/A (sg13g2_buf_1)
       Layer: Metal5
         Cumulative area ratio:  392.19
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The placement stage sets ``dont_touch`` on the ports' own nets, so that repairs keep their loads behind the
port buffers, and that barred the diode. ``repair_antennas`` on a copy of the final database inserted no
diode with the hold in place and one without it. The final stage (``flow/eco.tcl``) now checks the antennas
after its repairs and, where one is left, lifts the hold while diodes go in and routes the changed nets
again. On the level this routed 2 nets again and left 0 violations, with setup and hold unchanged in the
flow's own timing (+0.209 ns and +0.133 ns). Release 1.0, rebuilt from scratch in a second build folder with
this script, gave a floorplan DEF, final DEF and netlist byte-identical to those of ``build/flow``.

Sign-off figures
----------------

``signoff run signoff/aardwolf_advb_lp.toml --only slack,electrical,power --out build/signoff/lp_quick -j 8``
on the layout of commit ``d47af05`` took 3 minutes 8 seconds:

::

   PASS  electrical   28 of 28 items passed, 149 s
   PASS  slack        63 of 63 items passed, 150 s
   PASS  power        5 of 5 items passed, 186 s
   figures: power_mw=27.014 period_ns=9.411 setup_slack_ns=0.13237 hold_slack_ns=0.11873

The worst setup path runs from ``u_slot_1_1.u_sram/B_DOUT[5]`` to ``u_slot_1_1.rdata_q[5]`` (func and bist,
slow corner), and the worst hold path from ``s_axi_awaddr[2]`` to ``u_axil.awaddr_q[2]`` (fast corner). The
same run on the layout before the antenna repair gave 27.013 mW, +0.134 ns and +0.119 ns. The level's own
checks then read that run (``IR_RUN_DIR=build/signoff/lp_quick``) and gave ``own checks: 15 passed, 2
failed``:

::

   power limit: FAIL, 35.957 mW is 5.457 mW over 30.5 mW
   current density: PASS, worst ratio 0.688 on Metal1 (VSS (1158.30, 102.33) to (1158.44, 102.06))
   ir drop: build/signoff/lp_quick/report.json: figure ir_drop_pct missing (the ir check did not run)
   chain 3: length 856, 0 of 512 bits wrong, PASS

=======================================  ======================  ======================
figure                                   release 1.1             power level, baseline
=======================================  ======================  ======================
setup slack, slow                        +0.354 ns               +0.132 ns
hold slack, fast                         +0.076 ns               +0.119 ns
power, sign-off command                  26.941 mW               27.014 mW
  clock tree                             8.902 mW                8.950 mW
  sequential                             14.603 mW               14.695 mW
  combinational                          2.227 mW                2.160 mW
  SRAMs                                  1.209 mW                1.209 mW
power, corrected                         35.879 mW               35.957 mW
static drop at the corrected power       0.318% (VSS)            0.305% (VSS, grid analysis)
current density, worst share             0.552 (Metal5)          0.688 (Metal1)
standard cell area, final                809,340 um2             816,765 um2
scan chains                              694 x 3, 855 x 3, 860,  694 x 3, 856 x 3, 857,
                                         1,075                   1,075
=======================================  ======================  ======================

Release 1.1's figures are those of its release run. The level's corrected power and drop come from the
project's grid analysis of the quick run. The level's clock trees are built anew, so its worst setup path
moved to a slot's read path with 0.222 ns less slack, and hold gained 0.043 ns.

CI
--

``.ci/run`` on a clean clone of commit ``9271c94``, with an empty build folder and an empty ``HOME``, gave
``ci: 13 passed, 0 failed`` in 7 minutes 56 seconds. The power level's steps took 2 minutes 7 seconds of it:

::

   === step lp-groups: pass (37 s)
   === step lp-place: pass (19 s)
   === step lp-floorplan-compare: pass (2 s)
   === step lp-floorplan-check: pass (1 s)
   === step lp-equivalence: pass (6 s)
   === step lp-early: pass (62 s)

The clone had no copy of the shared lock beside it, so ``lock`` was not applicable there. In the working tree
``signoff run --only lock`` passed at the power level.

What failed or was not run
--------------------------

The corrected power is 5.457 mW over the level's limit of 30.5 mW and the command's figure 4.114 mW over
the goal of 22.9 mW, as expected before the power patch. The whole sign-off run of the level, its BIST power
case (``make lp-bist-signoff``, ``make lp-bist-power``) and the own IR-drop check, which needs that run's
``ir`` figures, were not run. The level has no rows in ``runs/signoff.csv`` yet, so ``record`` cannot pass
until a run with ``--record``.
