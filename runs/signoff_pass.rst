Whole sign-off run that passed
==============================

The whole ``signoff run --record`` of commit ``76f3710`` judged the layout that ``make final`` built from
that commit: the outline of RTL freeze (4,308 x 2,872 um), ``TABLE_DEPTH`` 28, every mode at the slow,
typical and fast corners. It took 47 minutes with 11 cores, 38 of them in DRC with the kit's main and extra
rules. The project's own checks ran on the same layout afterwards.

Verdict
-------

::

   SIGNOFF PASS aardwolf_advb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
           note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2; VSS over its 5 pin shapes on TopMetal2

``make own-checks`` on the same layout: ``own checks: 13 passed, 0 failed``.

Timing by mode
--------------

=====  ==========================  ==========================
mode   setup slack, slow corner    hold slack, fast corner
=====  ==========================  ==========================
func   +0.367 ns                   +0.076 ns
bist   +0.367 ns                   +0.076 ns
shift  +15.108 ns                  +0.076 ns
=====  ==========================  ==========================

Clock skew 0.328 ns, port skew 0.189 ns, clock slew at the typical corner 75 ps, latest clock arrival
2.364 ns (``clk_pix``, slow). ``clk_axi`` arrives 0.082 ns after ``clk_link`` at the slow corner.

Power and grid
--------------

==========================================  =================================================
figure                                      value
==========================================  =================================================
power, ``test=sustained``, typ_1p20V_25C     26.9 mW (clock 8.9 mW, macros 1.2 mW)
IR drop, worst rail                         0.265% (VSS, 3.18 mV); limit 1.6%, own check 1.15%
current density at 1.25 x peak              worst 0.435 of the allowed share (Metal1)
==========================================  =================================================

Mutant survivors
----------------

Six survived, within both bars (29 of 30 over all modules, 15 of 20 in control logic).

1. 30: ``u_mbist.rd_addr_q[2]`` inverted in the read-issue mux. The register is reloaded before every
   read, so only idle SRAM pins change.
2. 90: ``u_fb.current_s_id`` loaded a few cycles late. The interface lets a frame that starts within 6
   cycles of an ``S_ID`` write carry either value.
3. 98 and 104: source 4's configuration request cleared, or taken, one ``clk_pix`` cycle late. The pixel
   side still sees every request with stable data, and the specification gives no latency for it.
4. 99: an extra write at a line's first pixel lands one word past the previous line's end, which no frame
   reads.
5. 101: a single-operation March element takes one more step with the same result. The specification
   gives no BIST length in cycles.

Second whole run
----------------

A whole run without ``--record`` on commit ``5fd0efb`` judged the same layout, since ``make final`` found no
changed input. Its design, bench, constraints and flow are those of the landing. Every figure repeated
(setup +0.367 ns, hold +0.076 ns, 26.9 mW, 0.265%, 0 DRC markers), and 29 checks passed. ``record`` failed:

::

   FAIL  record       17 of 18 items passed
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_bist_from_ns, bench_bist_to_ns
   SIGNOFF FAIL aardwolf_advb (not signed off): 29 passed; failed: record

The bench had begun to print the BIST power window after the first run. ``signoff run --only bench --record``
wrote both figures to ``runs/signoff.csv``. No whole run was made after that record.
