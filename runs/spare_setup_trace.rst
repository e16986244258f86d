Setup slack of the spare base
=============================

The spare base has 10.8 ps less setup slack than release 1.2 at sign-off (+0.112850 ns against
+0.102007 ns, modes func and bist at the slow corner), in release 1.3's release run of ``f6fb717``. The
worst path is the same at both levels, and none of its cells or clock buffers moved. Three of its nets
picked up capacitance from the tie nets of spare clusters c090, c093 and c094, and from one released wire
that the router moved aside for cluster c093. When release 1.2's parasitics of those three nets are put
back into the spare base's SPEF, 10.8 of the 10.9 ps come back.

What was read
-------------

You can find everything below in the sign-off run folders of the power level and the spare base from that
release run:

- the setup reports and timing facts of each mode and corner (``timing/<mode>/<corner>``)
- the slow corner's SPEF and the extraction script and log (``parasitics``)
- the exported DEF and database (``layout``)

The spare stage's own reports, and the SPEF files that it wrote before and after the spares, were read as
well. The extraction and timing scripts of the two runs are the same except for their paths, and both runs
report sign-off version 1.6d.

Worst setup slack per scene, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Release 1.2
     - Spare base
   * - func, bist
     - slow_1p08V_125C
     - 0.112850
     - 0.102007
   * - func, bist
     - typ_1p20V_25C
     - 3.718547
     - 3.718559
   * - func, bist
     - fast_1p32V_m40C
     - 5.485023
     - 5.485250
   * - shift
     - slow_1p08V_125C
     - 15.141920
     - 15.139754

Only the slow corner of the two at-speed modes moved by more than a few picoseconds, so the trace covers that
scene alone.

The worst path
--------------

The path runs from ``u_mbist.check2_kind_q[1]$_DFF_PP0_`` to the D pin of ``u_mbist.mismatch_q[2]$_DFF_PP0_``
in group ``clk_link``. Both flops are clocked through the clock gate ``u_mbist.u_gate_busy``. Each report line
gives the load, slew and delay at a cell's output, and the wire delay is folded into the next line.

.. list-table:: Data path, func at slow_1p08V_125C (loads in fF, slews and delays in ns)
   :header-rows: 1

   * - Output
     - Cell
     - Load 1.2
     - Load spare
     - Slew 1.2
     - Slew spare
     - Delay 1.2
     - Delay spare
   * - ``check2_kind_q[1]/Q``
     - sdfrbp_1
     - 22.6028
     - 22.6028
     - 0.1521
     - 0.1521
     - 0.4364
     - 0.4364
   * - ``_42335_/Y``
     - a21oi_1
     - 10.5927
     - 10.5927
     - 0.1419
     - 0.1419
     - 0.1980
     - 0.1980
   * - ``_42337_/Y``
     - nor2b_1
     - 9.5378
     - 9.5378
     - 0.1599
     - 0.1599
     - 0.1870
     - 0.1870
   * - ``rebuffer7705/X`` (net7705)
     - buf_1
     - 70.2073
     - 70.2738
     - 0.4467
     - 0.4471
     - 0.4624
     - 0.4627
   * - ``rebuffer10146/Y`` (net10146)
     - inv_1
     - 100.8235
     - 101.3382
     - 0.5690
     - 0.5715
     - 0.6977
     - 0.7001
   * - ``rebuffer17479/X``
     - buf_1
     - 115.3405
     - 115.3405
     - 0.5964
     - 0.5964
     - 0.7134
     - 0.7140
   * - ``rebuffer7665/Y`` to ``rebuffer17483/X``
     - five buffers and inverters
     - same
     - same
     - same
     - same
     - 1.7515
     - 1.7515
   * - ``_42503_/Y`` to ``_42518_/Y``
     - xnor2, nand4, nor4, nand4
     - same
     - same
     - same
     - same
     - 2.1357
     - 2.1357
   * - ``remap17551/Y`` (net17368)
     - inv_1
     - 87.3998
     - 88.1674
     - 0.8243
     - 0.8290
     - 1.1355
     - 1.1405
   * - ``remap17552/Y``
     - nor2_1
     - 68.1367
     - 68.1367
     - 0.5062
     - 0.5073
     - 0.7542
     - 0.7564

.. list-table:: Path totals, in ns
   :header-rows: 1

   * - Item
     - Release 1.2
     - Spare base
   * - Launch clock at ``check2_kind_q[1]/CLK``
     - 1.6467
     - 1.6468
   * - Data arrival
     - 10.1293
     - 10.1398
   * - Capture clock at ``mismatch_q[2]/CLK``
     - 10.8811
     - 10.8811
   * - Clock reconvergence pessimism
     - 0.1381
     - 0.1381
   * - Library setup time
     - 0.4941
     - 0.4944
   * - Slack
     - 0.1129
     - 0.1020

Arrival grows by 10.5 ps. About 7.2 ps of it is at ``remap17551`` and ``remap17552``, 3.0 ps at
``rebuffer10146`` and ``rebuffer17479``, and 0.3 ps at ``rebuffer7705``. The slower slew at the D pin adds 0.3 ps of setup
time. The clock paths differ only in the loads of ``clkbuf_2_0_0_clk_link`` (+0.0025 fF) and
``clkbuf_leaf_1_clk_link`` (+0.04 fF), which move launch by 0.1 ps.

Cause
-----

The spare stage placed 1,274 spares and routed their 294 tie nets. It moved no released cell. All 44,092
released cells have the same place and orientation in both DEFs, and only fillers were taken out and put
back. The router changed the wires of 404 released nets, none of them on this path. Each of the three nets
below kept its own wires, and the added load comes from new wires beside them. Note that the sign-off
extraction grounds couplings under 0.1 fF, and at the slow corner it scales capacitance by 1.12.

net17368 (``remap17551/Y`` to ``remap17552/B``), +0.77 fF
   The net's Metal3 runs at y = 2397.36 um from x = 1378.08 to 1394.88 um, through cluster c093. The
   tie-high net ``spare_c093_hi0`` was routed on the next track up (y = 2397.78 um, x = 1375.20 to
   1386.24 um), so the two run side by side for 8.2 um. The router also lifted the released net net13889 off
   its Metal1 run where c093's cells now stand (x = 1369.44 to 1380.00 um) onto Metal3 at y = 2396.94 um,
   which is the track below, for 1.9 um beside the path. In the SPEF the net gains 1.04 fF of coupling to
   ``spare_c093_hi0`` and 0.26 fF to net13889, while its ground capacitance falls by 0.54 fF.

net10146 (``rebuffer10146/Y``, four sinks), +0.51 fF
   The net's Metal3 runs at y = 2417.94 um from x = 1450.56 to 1780.32 um, over cluster c094. The tie-low net
   ``spare_c094_lo0`` runs two tracks below on Metal3 (y = 2417.10 um, x = 1657.44 to 1671.36 um), and
   Metal2 stubs of ``spare_c094_lo0``, ``spare_c094_lo1`` and ``spare_c094_hi0`` end under it. The SPEF lists
   coupling to ``spare_c094_lo0`` as 0, because each piece is below the threshold, and adds 0.26 fF of ground
   capacitance to each of the two nodes there.

net7705 (``rebuffer7705/X`` to ``rebuffer10146/A``), +0.07 fF
   The net's Metal4 runs up x = 1817.76 um across cluster c090. The Metal3 tie wires of ``spare_c090_lo0``,
   ``spare_c090_lo1`` and ``spare_c090_hi0`` cross under it between y = 2156.70 and 2182.74 um.

To test this, a scratch timing run in OpenROAD read the spare base's sign-off database, the func mode's
effective SDC and the slow corner's libraries. It then read the slow SPEF with the D_NET entries of these
nets taken from release 1.2's SPEF, and reported the path's slack:

.. list-table:: Slack of the worst path in the scratch run, func at slow_1p08V_125C
   :header-rows: 1

   * - Parasitics
     - Slack (ns)
   * - Spare base's SPEF as written
     - 0.1020
   * - The same, with the three nets written out again by name (control)
     - 0.1020
   * - net7705 from release 1.2
     - 0.1026
   * - net10146 from release 1.2
     - 0.1047
   * - net17368 from release 1.2
     - 0.1095
   * - All three from release 1.2
     - 0.1128
   * - Release 1.2's database and SPEF
     - 0.1129

The three nets account for 10.8 ps of the 10.9 ps. Of that, 7.5 ps is from net17368, mainly the
``spare_c093_hi0`` wire beside it, 2.7 ps is from net10146 and 0.6 ps is from net7705. The remaining 0.1 ps is
the clock tree's load. Fillers play no part, because the extraction reads only wires and the slack comes
back without them.

The run record *Spare base* (section Sign-off) said that the stage's own timing saw no loss because its
extraction weighs these wires differently. That is not so. The stage's SPEF files show the same growth on
the three nets (+0.67, +0.46 and +0.02 fF). But this path is not among the ten ``clk_link`` paths that the
stage reports. Those are led by ``u_poster.post_entry_q[26]`` at +0.482 ns, which the spares did not touch.
The stage's extraction gives the path's nets about half the resistance that sign-off's gives (176 against
358 ohm on net17368), which is why the path ranks lower there.

No change was made. The +0.102 ns stands at the spare base and at ECO 2.

Not checked
-----------

- Only the worst path was traced. The rerouted released nets away from it were not examined, and neither was
  the second path (``u_slot_4_2.u_gate_capture``, +0.2847 to +0.2829 ns).
- Sign-off's timing counts coupling as capacitance to ground. No crosstalk delay was computed. The tie nets
  are static, but net13889 switches.
- The typical and fast corners, which moved by less than 1 ps, were not traced.
- The path's slack under the stage's own extraction was not measured.
- No sign-off run was made for this trace. The figures come from the release run's folders and the scratch
  run.
