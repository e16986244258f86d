Release 1.1 sign-off run
========================

``make signoff THREADS=8 SIGNOFF_JOBS=13 SIGNOFF_FLAGS=--release`` and then ``make -j4 handoff THREADS=2``
ran on a clean clone of commit ``12bf322`` with an empty build folder and an empty ``HOME``. The target built
and judged both levels in turn. The flow rebuilt release 1.0's layout, whose final DEF is byte-identical to
that of the release run of release 1.0. ``make eco-layout`` then applied ECO 1 in 31 seconds, and its final
DEF is byte-identical to that of the ECO's record run. ``make signoff`` took 1 hour 53 minutes 51 seconds
and ``make handoff`` 6 minutes 39 seconds. The working tree stayed clean throughout.

Verdicts
--------

::

   PASS  drc          3 of 3 items passed, 1502 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aardwolf_advb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 15 passed, 0 failed

   PASS  frozen       7 of 7 items passed, 297 s
   PASS  mutants      2 of 2 items passed, 534 s
   PASS  lvs          10 of 10 items passed, 971 s
   PASS  drc          3 of 3 items passed, 1274 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aardwolf_advb_eco1: 31 passed; not applicable: rebuilt, levels, faults
   own checks: 13 passed, 0 failed
   sign-off of both levels: pass

Both reports give ``"release": true``. Every recorded figure of each level matched ``runs/signoff.csv``, so
the run did not record. At the ECO level the bench ran 17 items (12 runs) and the netlist simulations 24, with
the BIST container runs and their CREDIT check among them.

Own checks and hand-off
-----------------------

::

   ir drop: PASS, worst 0.3183 % of 1.15 %
   current density: PASS, worst ratio 0.552 on Metal5 (VSS (978.86, 2134.98) to (1001.73, 2135.70))
   PASS scan lengths: clk_pix 694/694/694 (0.0%), clk_link 855/855/860/855 (0.6%), clk_axi 1075 (0.0%); at most 10%
   chain 5: length 860, 0 of 512 bits wrong, PASS
   scan flops: 6582 in the chains, 6582 in the netlist, PASS
   own checks: 13 passed, 0 failed

The hand-off wrote release 1.0's views into ``build/handoff`` and release 1.1's into ``build/eco1/handoff``,
nine Liberty views, nine stand-alone SDCs and three SPEFs at each level. Each check ended with these lines.

::

   aardwolf_advb_func_slow_1p08V_125C.sdc reads alone and times as the project's constraints
   Hand-off views agree with the abstract, the netlist and each other
   grid reports: written, 0 current-density items at or over the allowed current

========================================  ====================  ====================
figure                                    release 1.0 level     ECO 1 level
========================================  ====================  ====================
setup slack, slow                         +0.367 ns             +0.354 ns
hold slack, fast                          +0.076 ns             +0.076 ns
cells added, removed, nets routed again   (start)               29, 0, 49
power, sign-off command                   26.908 mW             26.941 mW
power, corrected                          35.846 mW             35.879 mW
IR drop, own check                        0.3181%               0.3183%
current density, worst share              0.552 (Metal5)        0.552 (Metal5)
BIST power, run window and read-write     155.912, 205.824 mW   155.945, 205.856 mW
coverage, lines and branches              99.2%, 98.1%         99.249%, 98.077%
mutants caught, all and control           29 of 30, 16 of 20    29 of 30, 16 of 20
scan chain 5                              855 flops             860 flops
DRC markers, LVS                          0, clean              0, clean
========================================  ====================  ====================

What was not run
----------------

The kit's extra DRC rules at either level (the ECO's record run ran them with 0 markers, and the closure run
of release 1.0 too), the density rules, the SRAM's internal grid and IR drop at 125 C (the own check allows
40% for the wire resistance). The ECO level leaves out the TopMetal2 spacing and hand-off check selftests,
which read only release 1.0's files.
