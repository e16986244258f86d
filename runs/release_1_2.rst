Release 1.2 sign-off run
========================

``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`` and then ``make -j4 handoff THREADS=2``
ran on a clean clone of commit ``77cf5dc`` with an empty build folder and an empty ``HOME``. The target built
and judged all three levels, one whole sign-off run at a time, each level's BIST power case and own checks
running beside the next level's run. The flow rebuilt release 1.0's layout, whose final DEF and netlist are
byte-identical to those of release 1.1's release run. ``make eco-layout`` applied ECO 1 to it, and its
final DEF is byte-identical to release 1.1's. The power level's flow rebuilt release 1.2's layout, whose
final DEF is byte-identical to that of the level's record run of ``a98c6c8``. ``make signoff`` took
1 hour 43 minutes 4 seconds and ``make handoff`` 10 minutes 39 seconds. The working tree stayed clean throughout.

Verdicts
--------

::

   PASS  drc          3 of 3 items passed, 1236 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aardwolf_advb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 15 passed, 0 failed

   PASS  frozen       7 of 7 items passed, 306 s
   PASS  drc          3 of 3 items passed, 1332 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aardwolf_advb_eco1: 31 passed; not applicable: rebuilt, levels, faults
   own checks: 13 passed, 0 failed

   PASS  frozen       4 of 4 items passed, 344 s
   PASS  mutants      2 of 2 items passed, 792 s
   PASS  drc          3 of 3 items passed, 1504 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aardwolf_advb_lp: 31 passed; not applicable: rebuilt, levels, faults
   own checks: 18 passed, 0 failed
   sign-off of all three levels: pass

Every report gives ``"release": true``. Every recorded figure of each level matched ``runs/signoff.csv``, so
the run did not record. The power level's goals read ``power_mw`` 16.224 (at most 22.9), ``bench_line_cycles``
1,012 (at most 1,024) and ``die_area_um2`` 1.2373e+07 (at most 1.2373e+07).

Own checks and hand-off
-----------------------

The power level's own checks ended with these lines::

   power limit: PASS, 25.083 mW, 5.417 mW under 30.5 mW
   ir drop: PASS, worst 0.2025 % of 1.15 %
   current density: PASS, worst ratio 0.442 on Metal1 (VSS (2357.12, 238.14) to (2357.18, 237.83))
   PASS scan lengths: clk_pix 694/694/694 (0.0%), clk_link 858/858/858/858 (0.0%), clk_axi 1075 (0.0%); at most 10%
   chain 3: length 858, 0 of 512 bits wrong, PASS
   floorplan compare: PASS, outline, pins, macros and supply grid as released
   Checked 74 gates against the larger of 50 um and 0.5 times their flops' spread: 0 over

The hand-off wrote release 1.0's views into ``build/handoff``, release 1.1's into ``build/eco1/handoff`` and
release 1.2's into ``build/lp/handoff``: nine Liberty views, nine stand-alone SDCs and three SPEFs at each
level. Each check ended with these lines, and the grid reports of each level's peak power found no
current-density item at or over the allowed current (the BIST case's reports, as information, found 121 to
267 at the three levels)::

   aardwolf_advb_bist_fast_1p32V_m40C.sdc reads alone and times as the project's constraints
   Hand-off views agree with the abstract, the netlist and each other
   grid reports: written, 0 current-density items at or over the allowed current

Figures
-------

====================================  ======================  ======================  ======================
figure                                release 1.0 level       ECO 1 level             power level
====================================  ======================  ======================  ======================
setup slack, slow                     +0.367 ns               +0.354 ns               +0.113 ns
hold slack, fast                      +0.076 ns               +0.076 ns               +0.127 ns
power, sign-off command               26.908 mW               26.941 mW               16.224 mW
power, corrected                      35.846 mW               35.879 mW               25.083 mW
BIST power, window and read-write     155.912, 205.824 mW     155.945, 205.856 mW     150.193, 200.104 mW
mutants caught, all and control       29 of 30, 16 of 20      29 of 30, 16 of 20      28 of 30, 17 of 20
synthesized cells                     30,191                  30,225                  29,264
DRC markers, LVS                      0, clean                0, clean                0, clean
====================================  ======================  ======================  ======================

The power level's mutant run set mutant 99 aside in this run, and let it survive in the record run of
``a98c6c8`` (16 of 20 in control logic there). The other survivors are the same in both runs: 5, 33, 97,
98 and 104.

What was not run
----------------

The kit's extra DRC rules at any level (the power level's record run of ``a98c6c8`` ran them with 0 markers,
as the ECO's record run and the closure run of release 1.0 did), the density rules, the SRAM's internal grid
and IR drop at 125 C (the own check allows 40% for the wire resistance). The ECO and power levels leave out
the TopMetal2 spacing and hand-off check self-tests, which read only release 1.0's files.
