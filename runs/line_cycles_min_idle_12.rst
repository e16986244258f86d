Line length at MIN_IDLE 12
==========================

Requirement 5 asks that a 1,280-pixel line leave as two frames within 1,024 link cycles at every
``MIN_IDLE``. The bench's figure ``bench_line_cycles`` comes from ``test=sustained``, which keeps
``MIN_IDLE`` at its reset value of 6. The locked limits of the block and of the derivative hold the
worst case as the goal ``line_cycles_min_idle_12`` = ``bench_line_cycles`` + 12: at ``MIN_IDLE`` 12 each
of the line's two frames is followed by 6 more idles (specification, section Frame formats). Its bound is
1,024 link cycles for the block's levels and 544 for the derivative.

Runs
----

Each level's bench and goals groups ran on the files of the commit that adds this record, with the three
limits files as locked, at 8 threads (4 for release 1.0)::

   signoff run signoff/aardwolf_advb.toml --only bench,goals -j 4 --record
   signoff run signoff/aardwolf_advb_LEVEL.toml --only bench,goals -j 8 --record

Each took under a minute. The runs wrote the goal's figure into ``runs/signoff.csv``, one row per level, and
left every other row of the file as it was.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 20 26

   * - Level
     - Bench runs
     - ``bench_line_cycles``
     - ``line_cycles_min_idle_12``
     - Bound
   * - ``aardwolf_advb`` (release 1.0)
     - 10 of 10
     - 1,012
     - 1,024
     - at most 1,024
   * - ``aardwolf_advb_eco1``
     - 12 of 12
     - 1,012
     - 1,024
     - at most 1,024
   * - ``aardwolf_advb_lp``
     - 12 of 12
     - 1,012
     - 1,024
     - at most 1,024
   * - ``aardwolf_advb_spare``
     - 12 of 12
     - 1,012
     - 1,024
     - at most 1,024
   * - ``aardwolf_advb_eco2``
     - 12 of 12
     - 1,012
     - 1,024
     - at most 1,024
   * - ``aardwolf_advb_d640``
     - 12 of 12
     - 532
     - 544
     - at most 544

The goal is met at every level, with no cycle to spare. Release 1.0's run printed::

   PASS  bench        15 of 15 items passed, 30 s
   ERROR goals        2 of 3 items passed, 0 s
           pass bench_line_cycles: 1012 (at most 1024)
           pass line_cycles_min_idle_12: 1024 (at most 1024)
           error die_area_um2: this run measured no figure die_area_um2; ...

and the derivative's::

   PASS  bench        17 of 17 items passed, 43 s
   ERROR goals        2 of 4 items passed, 0 s
           pass bench_line_cycles: 532 (at most 544)
           pass line_cycles_min_idle_12: 544 (at most 544)

What these runs do not show
---------------------------

The goals group ends in ERROR in each of these runs, because a run of the bench alone measures no layout
figure: ``die_area_um2`` at every level, ``power_mw`` at the power levels and the derivative, and
``cells_added``, ``cells_removed``, ``cells_resized`` and ``nets_rerouted`` at the ECO levels. Those goals
are judged in each level's whole sign-off run; ``make release`` on a clean clone of commit ``0f6b055`` judged them
all at every level, and the new goal with them (run record *Sign-off with the line goal at MIN_IDLE 12*).

The goal's figure is the printed figure plus 12, by the specification's rule. The bench's
``test=min_idle_12`` runs 1,280-pixel lines at ``MIN_IDLE`` 12 and fails a line whose length at the port,
from frame A's start of frame to frame B's end of frame plus 12 idles, differs from that rule, but it prints
no line figure: the sign-off command reads ``FIGURE line_cycles`` from ``test=sustained`` alone. Whether that
run held a container's first line of 1,280 pixels was not read from its log.

The derivative's level configuration held its own goal on ``die_area_um2`` with both bounds at 8,018,016.
The derivative's locked limits now hold the same bounds, so the level's copy was taken out and the goal is
judged once.
