Power recovery attempts of release 1.2
======================================

This record follows the power level ``aardwolf_advb_lp`` from its bring-up to the layout that release 1.2
signs off. Every figure is at the peak workload (``test=sustained``, 70,858 to 219,850 ns, typical corner).
The command's figure is ``power_mw`` of the sign-off run named; the corrected figure is the project's own
analysis of that run (``make grid-power``), which counts each SRAM access (specification, section Power,
Peak power). Slack is the sign-off run's, at the slow corner for setup and the fast corner for hold. The
targets are 30.5 mW corrected and 22.9 mW by the command (specification, section Release 1.2: power,
Targets).

Summary
-------

=====  ==================================================  ============  =========  ==========  =========  ==============
no.    what changed                                        command (mW)  corrected  setup (ns)  hold (ns)  taken
=====  ==================================================  ============  =========  ==========  =========  ==============
0      release 1.1 (release run of ``12bf322``)            26.941        35.879     +0.354      +0.076     released
1      release 1.1's RTL laid out anew (``d47af05``)       27.014        35.957     +0.132      +0.119     baseline
2      power patch, clock stage mended by hand             15.715        24.58      +0.323      +0.101     no
3      power patch, inverter roots taken by the stage      --            --         --          --         no
4      power patch, buffer roots (``e963b53``)             16.963        25.824     +0.324      +0.114     no
5      4 with every gate placed at its registers           16.723        --         +0.403      +0.122     no
6      5 without ``clk_axi``'s gates                       16.706        --         +0.049      +0.128     no
7      6 with each gate at its centre's nearest register   16.224        25.083     +0.113      +0.127     release 1.2
=====  ==================================================  ============  =========  ==========  =========  ==============

Attempts 1 and 4 to 7 ran ``signoff run --only slack,electrical,power`` (with ``clocks`` and ``equiv`` from 4
on) on layouts that ``make lp-final THREADS=8`` built; attempt 7 is the level's whole sign-off run with
``--record``. A dash marks a figure that was not taken.

1. Bring-up
-----------

The level's flow ran on release 1.1's RTL with an empty power patch. Its figures are the baseline; run
record Power level on release 1.1's RTL has them.

2. Power patch
--------------

``lp/rtl.patch`` puts 48 clock gates on the register groups that the power analysis of release 1.1 ranked
first (run record Power analysis of release 1.1, Causes). With the patch the tree builder rooted all three
clocks on inverters, and the clock stage stopped at its root delay step (``RSZ-0211 sg13g2_inv_8 is not a
buffer``). On a working copy of the stage that took a ``sg13g2_buf_16`` for the root delay and the
inverter's ``Y`` pin for the trunk, the layout reached GDS, and the run gave 15.715 mW and 24.58 mW
corrected: registers 14.60 to 6.76 mW, clock tree 8.77 to 5.58 mW, SRAMs 10.18 to 9.95 mW. That stage was
not committed.

3. Inverter roots in the clock stage
------------------------------------

The clock stage was changed to take an inverter at a root, with the buffer of the inverter's drive as its
root delay. Global routing then read a hold miss of -0.124 ns on ``clk_pix`` (mode ``bist``, slow corner),
and the routing stage stopped (``FLW-0070``: global route not fit for detailed routing). The change was
dropped.

4. Buffer roots
---------------

``CTS_ROOT_BUFFER = sg13g2_buf_16`` builds the trees from buffers. The clock tree drew 1.2 mW more than with
inverter roots (7.0 against 5.8 mW in the command's clock power), and both targets held. ``make
gate-placement`` found 4 of the new gates 650 to 860 um from their registers' centre
(``u_mbist.u_gate_busy``, ``u_sched.u_gate_credit``, ``u_ingest4.u_gate_pixel``, ``u_rdmux.stage1[4]``),
over the bound of half their registers' spread. A whole ``signoff run --record`` of this layout passed its
first 28 checks, through ``lvs``, and was stopped in ``drc`` once attempt 7 replaced the layout.

5. Gates at their registers
---------------------------

Before the trees are built, the clock stage moved every gate to its registers' centre and copied a gate
whose registers form two groups more than 400 um apart (78 copies). Setup slack rose to +0.403 ns and the
command's figure fell to 16.723 mW, but ``clk_axi``'s port registers then had their mean clock 0.150 ns
after ``clk_link``'s, at the edge of the plan's 0.150 ns.

6. ``clk_link`` and ``clk_pix`` gates only
-------------------------------------------

With ``clk_axi``'s gates left as placed, ``clk_axi`` came 0.051 ns after ``clk_link``. Setup slack fell to
+0.049 ns, on ``u_fb.word_q[27]`` to ``u_fb.crc_q[6]``, and one copied gate, legalised away from a centre
that fell on a macro, lay 494 um from its registers (``u_ingest1.u_gate_pixel``), over its bound.

7. Each gate at the register nearest its centre
-----------------------------------------------

The clock stage puts each gate at the register nearest its group's centre, which always lies in a row.
All 48 new gates and their copies then lie within their bound (worst ``u_ingest1.u_gate_pixel``'s copy,
386 um from its registers' centre against 424 um), ``clk_axi`` comes 0.045 ns after ``clk_link``, and the
worst setup path moved to ``u_mbist.check2_kind_q[1]`` to ``u_mbist.mismatch_q[2]`` (+0.113 ns). Three of
release 1.1's ``clk_axi`` gates, which stay as placed, lie over the bound on this layout
(``u_csr.u_gate_read``, ``u_csr.g_source[3].u_gate_cfg``, ``u_csr.g_source[1].u_gate_snap``, 443 to 724
um from their registers' centre); the level's check covers the new gates only.

The level's whole ``signoff run --record`` on commit ``a98c6c8`` (extra DRC rules included) gave::

   PASS  drc          3 of 3 items passed, 2571 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=29264 ... cell_area_um2=8.164e+05 wire_length_um=5.2361e+06 power_mw=16.224
            period_ns=9.411 setup_slack_ns=0.11285 hold_slack_ns=0.12706 ...
   SIGNOFF PASS aardwolf_advb_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Its own checks (``make lp-own-checks`` on that run, in two parts) passed 18 of 18::

   power limit: PASS, 25.083 mW, 5.417 mW under 30.5 mW
   ir drop: PASS, worst 0.2025 % of 1.15 %
   current density: PASS, worst ratio 0.442 on Metal1 (VSS (2357.12, 238.14) to (2357.18, 237.83))
   PASS scan lengths: clk_pix 694/694/694 (0.0%), clk_link 858/858/858/858 (0.0%), clk_axi 1075 (0.0%); at most 10%
   Checked 74 gates against the larger of 50 um and 0.5 times their flops' spread: 0 over

Before and after
----------------

Power by group, in mW, from ``make power-analysis`` on release 1.1's release run and on the level's record
run, compared by ``make power-compare`` (``compare.csv``; set as tables here):

====================  ==========  ==========  =========  ==========  ==========  =========
group                 1.1 cmd     1.2 cmd     change     1.1 corr.   1.2 corr.   change   
====================  ==========  ==========  =========  ==========  ==========  =========
SRAMs                 1.1994      0.9685      -0.2309    10.1826     9.9497      -0.2329  
clock gates           0.1364      0.3504      +0.2140    0.1364      0.3504      +0.2140  
clock tree buffers    8.7645      5.9468      -2.8177    8.7650      5.9471      -2.8179  
leakage               0.0200      0.0203      +0.0003    0.0200      0.0203      +0.0003  
other logic           2.2223      2.1034      -0.1189    2.1764      2.0572      -0.1191  
registers             14.5981     6.8344      -7.7637    14.5990     6.7586      -7.8404  
total                 26.9406     16.2238     -10.7168   35.8794     25.0833     -10.7961 
====================  ==========  ==========  =========  ==========  ==========  =========

The registers fall by 7.8 mW and the clock tree by 2.8 mW. The 237 clock gates (111 of release 1.1, 48 new
and 78 copies) draw 0.21 mW more, and idle write ports' data pins hold, which saves 0.23 mW in the SRAMs.

Corrected power by unit, in mW (each unit with the clock buffers that serve it):

====================  ============  ============  =========
unit                  release 1.1   release 1.2   change   
====================  ============  ============  =========
``u_poster``          4.1722        0.9127        -3.2596  
``u_fb``              3.9874        2.2334        -1.7540  
``u_mbist``           1.0174        0.3780        -0.6395  
``u_rdmux``           2.0405        1.5005        -0.5400  
``u_sched``           1.7845        1.3526        -0.4319  
``u_ingest0``         1.1638        0.8661        -0.2976  
``u_ingest4``         1.2194        1.0031        -0.2163  
``u_ingest1``         1.1539        0.9483        -0.2056  
``u_ingest3``         1.2057        1.0395        -0.1661  
``u_csr``             0.7988        0.6382        -0.1606  
``u_ingest2``         1.1779        1.0292        -0.1487  
``u_axil``            0.1272        0.1154        -0.0118  
``u_clkrst``          0.0373        0.0572        +0.0199  
``u_table``           0.7180        0.8377        +0.1196  
``u_slot_*`` (15)     15.2754       12.1714       -3.1040  
====================  ============  ============  =========

``u_table`` draws 0.12 mW more. The clock stage copied each of its 28 row gates, whose registers lie in two
groups 500 to 740 um apart; that cost was not split out further.

Slack
-----

=================  ============  ============  ==========================================================
figure             release 1.1   release 1.2   worst path in release 1.2
=================  ============  ============  ==========================================================
setup, slow        +0.354 ns     +0.113 ns     ``u_mbist.check2_kind_q[1]`` to ``u_mbist.mismatch_q[2]``
hold, fast         +0.076 ns     +0.127 ns
=================  ============  ============  ==========================================================

The level gives back 0.241 ns of setup slack and gains 0.051 ns of hold slack. No timing exception changed.

