Release 1.0 sign-off run
========================

``make signoff THREADS=8 SIGNOFF_JOBS=13 SIGNOFF_FLAGS=--release`` and then ``make handoff THREADS=8`` ran on
a clean clone of commit ``f5645ec`` with an empty build folder and an empty ``HOME``. The flow rebuilt the
layout in 3 minutes 37 seconds, and its final DEF is byte-identical to that of the closure run of
``4445ee2``. The whole ``signoff run --release`` took 21 minutes 21 seconds, since a release of over 10,000
cells leaves out the kit's extra DRC rules. The BIST power case, the project's own checks and the hand-off
followed, and the whole sequence took 52 minutes 11 seconds. The working tree stayed clean throughout.

Verdict
-------

::

   PASS  drc          3 of 3 items passed, 1277 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 948 s
   PASS  mutants      2 of 2 items passed, 523 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aardwolf_advb: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``"release": true``. Every one of the 21 recorded figures matched
``runs/signoff.csv`` (for example ``bench_bist_cycles``: ``10314, recorded as 10314 (within 206)``), so the
run did not record.

Own checks and hand-off
-----------------------

::

   ir drop: PASS, worst 0.3181 % of 1.15 %
   current density: PASS, worst ratio 0.552 on Metal5 (VSS (978.86, 2134.98) to (1001.73, 2135.70))
   BIST case: worst ratio 2.613 on Metal5, 121 at or over the allowed current (information, not judged)
   own checks: 15 passed, 0 failed
   Hand-off views agree with the abstract, the netlist and each other
   grid reports: written, 0 current-density items at or over the allowed current

The hand-off in ``build/handoff`` holds the GDS, the abstract LEF and the outline DEF, the final netlist,
nine Liberty views (func, shift and bist at three corners), three SPEFs, the three mode SDCs, the grid
reports (``grid/ir_drop.rpt``, ``grid/current_density.rpt``, ``grid/taps.rpt`` and a drop picture of each
rail) and ``check.log``. The grid reports name commit ``f5645ec`` with no uncommitted change.

=================================  ====================  ====================
figure                             closure, ``4445ee2``  release, ``f5645ec``
=================================  ====================  ====================
setup slack, slow                  +0.367 ns             +0.367 ns
hold slack, fast                   +0.076 ns             +0.076 ns
power, corrected                   35.846 mW             35.846 mW
IR drop, own check                 0.318%                0.318%
current density, worst share       0.552 (Metal5)        0.552 (Metal5)
mutants caught, all and control    29 of 30, 16 of 20    29 of 30, 16 of 20
DRC markers                        0 (main and extra)    0 (main)
=================================  ====================  ====================

What was not run
----------------

The kit's extra DRC rules (run with 0 markers in the closure run on the same DEF), the density rules, the
SRAM's internal grid and IR drop at 125 C (the own check allows 40% for the wire resistance).
