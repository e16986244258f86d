Whole sign-off run of the closure
=================================

``make signoff THREADS=8 SIGNOFF_JOBS=13 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit ``4445ee2``
with an empty build folder and an empty ``HOME``. The flow rebuilt the layout from the RTL in 3 minutes 23
seconds, the whole ``signoff run --record`` took 41 minutes 31 seconds (DRC with the kit's main and extra
rules 41 minutes of it, in parallel with the rest), and the BIST power case (``make bist-signoff``) 6
minutes 21 seconds. The project's own checks and ``make handoff`` followed on the same build.

Since the previous whole run (commit ``76f3710``) the RTL, constraints and flow scripts are unchanged. The
bench now times the BIST to the cycle in ``test=mbist``, the locked limits carry the outline goal
``die_area_um2``, and the project's own IR-drop and current-density checks read a power analysis that counts
every SRAM access (specification, section Power, Peak power).

Verdict
-------

::

   PASS  goals        2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2487 s
   PASS  lvs          10 of 10 items passed, 862 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aardwolf_advb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals read ``bench_line_cycles | 1012 (at most 1024)`` and ``die_area_um2 | 1.2373e+07 (at most
1.2373e+07)``. Every figure of ``runs/signoff.csv`` repeated the run of ``76f3710`` exactly (setup slack
+0.367 ns, hold slack +0.076 ns, 26.908 mW, wire length 5,106,787 um), and the bench adds
``bench_bist_cycles`` 10,314.

Mutants
-------

The mutant that makes a single-operation March element one step longer (number 100 in this draw) is caught
by ``test=mbist``. Five survive, within both bars: 29 of 30 over all modules and 16 of 20 in control logic.

::

   survivor 30 (all): rtl/advb_mbist.sv:342: u_mbist.rd_addr_q[2] inverted in 'if (issue_read) begin'
   survivor 90 (control): rtl/advb_frame_builder.sv:238: u_fb.starting[0] inverted ... u_fb.current_s_id
   survivor 97 (control): rtl/advb_csr.sv:394: u_csr.g_source[4].u_sync_cfg_ack.stage2_q inverted ...
   survivor 98 (control): rtl/advb_ingest.sv:327: bit 0 of a constant inverted ... u_ingest2.word_write
   survivor 104 (control): rtl/advb_ingest.sv:202: u_ingest4.cfg_ack_q inverted in '~cfg_ack_q'

Numbers 97 and 98 are the survivors that the run of ``76f3710`` numbered 98 and 99. Their reasons are in the
README's open points.

Own checks
----------

``make own-checks`` (run by ``make signoff`` after the sign-off and BIST runs) gave ``own checks: 15 passed,
0 failed`` on the same layout.

::

   current density: PASS, worst ratio 0.552 on Metal5 (VSS (978.86, 2134.98) to (1001.73, 2135.70))
   ir drop: PASS, worst 0.3181 % of 1.15 %
   chain 7: length 1075, 0 of 512 bits wrong, PASS
   tm2-spacing-selftest: 6 passed, 0 failed
   handoff-check-selftest: 6 passed, 0 failed
   own checks: 15 passed, 0 failed

The corrected peak power was 35.846 mW (SRAMs 10.192 mW), and the static drop 0.271% on VDD and 0.318% on
VSS, the figures that the analysis had given on the layout of ``76f3710``. ``make handoff`` then wrote every
view and passed its check (``Hand-off views agree with the abstract, the netlist and each other``) in
61 seconds. The whole sequence took 71 minutes 35 seconds.

=================================  ====================  ====================
figure                             run of ``76f3710``    this run
=================================  ====================  ====================
setup slack, slow                  +0.367 ns             +0.367 ns
hold slack, fast                   +0.076 ns             +0.076 ns
power, sign-off command            26.908 mW             26.908 mW
power, corrected                   not analysed          35.846 mW
IR drop, own check                 0.265% at 26.9 mW     0.318% at 35.8 mW
current density, worst share       0.435 (Metal1)        0.552 (Metal5)
mutants caught, control            15 of 20              16 of 20
own checks                         13 of 13              15 of 15
=================================  ====================  ====================

What was not run
----------------

The SRAM's internal grid, IR drop at 125 C (the own check allows 40% for the wire resistance), glitch power
and the density rules of DRC were not analysed.
