Spare base
==========

The spare base is release 1.2's routed layout with the 98 spare clusters of the plan (*Aardwolf-ADVB
specification*, section Spare cells; ``runs/spare_plan.rst``). ``make spare-layout`` runs
``flow/spare.tcl`` on release 1.2's final database and writes the base's database, DEF, netlist, GDS and
picture into ``build/spare/final``. The stage took 45 seconds on 8 threads.

Stage
-----

::

   Plan: 98 clusters; mix: 1xnand2, 1xnor2, 1xinv, 1xa21oi, 1xo21ai, 1xmux2, 1xxor2, 1xxnor2, 1xbuf, 1xflop, 2xtielo, 1xtiehi
   Spares: 1274 cells, 18136.7 um2, 294 tie nets; 7559 fillers removed
   Farthest spare from its planned point: 41.3 um
   Routed: 294 tie nets; 37 router violations
   Antenna violations: 0
   Open supply pins: 0

The first version of the stage freed four times a cluster's area around its point and let the placer
legalise all 13 cells. The small gates took the long gaps first, and five flops landed up to 438 um away
(``spare_c049_flop_0``). The stage now also needs one gap that holds the flop with a free site on each
side, puts the flop there, and legalises the rest; no spare then stood more than 41.3 um from its point,
and the stage stops on any beyond 60 um. The 37 router violations are the zero-area shorts between port
wires and the notch that release 1.2's route reports; sign-off's DRC reads none of them.

Sign-off
--------

The whole ``signoff run --record`` of the base on commit ``b99f79c`` took 55 minutes on 10 jobs, most of it
in the kit's extra DRC rules, and wrote the base's 19 figures into ``runs/signoff.csv``.

::

   PASS  frozen       7 of 7 items passed, 372 s
           note: clock_tree: frozen.except allows 98 changes
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  lvs          10 of 10 items passed, 1266 s
   PASS  drc          3 of 3 items passed, 3274 s
   SIGNOFF PASS aardwolf_advb_spare: 30 passed; not applicable: rebuilt, levels, faults, record

The first partial run listed ``FILLER_*`` under ``except``, which the placement comparison does not need
(it leaves fillers out), and failed ``clock_tree`` on the 98 spare flops, which the comparison counts as
added registers although their clock pins are tied low. The configuration now excepts the spare flops from
the tree comparison alone, with that reason; the spare check shows the ties.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (record run of ``a98c6c8``)
     - Spare base
   * - Setup slack, worst mode and corner
     - +0.113 ns
     - +0.102 ns
   * - Hold slack, worst mode and corner
     - +0.127 ns
     - +0.127 ns
   * - Power by the sign-off command (``test=sustained``, typical)
     - 16.224 mW
     - 16.231 mW
   * - Cell area (fillers aside)
     - 816,397 um2
     - 834,533 um2
   * - Wire length
     - 5,236,080 um
     - 5,247,350 um
   * - Utilisation of the L core (``make floorplan-check``)
     - 51.84% on the placed design; the final layout was not measured
     - 52.66% on the final layout without fillers, tree, repair and tie cells included

The spares cost 11 ps of setup slack at sign-off, where the stage's own timing saw none: the router moved
neighbouring wires to reach the new cells' pins, which the stage's extraction and sign-off's weigh
differently. The worst path was not traced. A later trace (*Setup slack of the spare base*) found the cause in three
nets of the worst path beside new tie wires. The stage's extraction sees the same added capacitance; the
path is not among the ten worst that the stage reports, so the explanation above does not hold.

The mutant draw is release 1.2's, with the same survivors (5, 33, 97, 98, 99 and 104), and release 1.2's
bench passes on the base's netlists (``gatesim`` 24 of 24).
