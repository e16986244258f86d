Spare-cell plan
===============

The plan puts 98 clusters of 13 spare cells into release 1.2's layout (*Aardwolf-ADVB specification*,
section Spare cells). ``make spare-plan`` derives it from release 1.2's final DEF with
``scripts/spare_plan.py`` and writes ``spare/plan.csv``. The figures below come from that run on the
layout of commit ``daf93dd``, whose final DEF is byte-identical to release 1.2's release run.

Inputs
------

::

   2312 rows, 15 macros of 685.49 x 385.37 um, 44077 instances without fillers, 6841 cells named by the RTL in 44 units
   free standard-cell area: 4.63 mm2 (sampled every 10 um, 15 um from the macros)

The 6,841 cells that keep their unit's name (registers and clock gates) stand for the units' logic. The
rest of the flat layout carries no unit name.

Search
------

The script tried 48 grids: pitches of 270, 290 and 310 um, each with offsets of 0.2, 0.45, 0.7 and 0.95
of the pitch in x and in y. Each grid point on or within 15 um of a macro moves to the nearest free
sample, points within 60 um of an earlier one merge, points with no unit cell within 182 um are left out,
and points are added where unit cells remain uncovered.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pitch (um)
     - Clusters for the 16 offsets
   * - 270
     - 112, 104, 112, 118, 107, 100, 107, 104, 115, 103, 113, 110, 112, 107, 111, 109
   * - 290
     - 103, 107, 112, 108, 100, 99, 106, 103, 101, **98**, 106, 107, 94, 100, 108, 106
   * - 310
     - 100, 114, 100, 97, 104, 109, 102, 93, 99, 112, 101, 95, 101, 107, 102, 97

The plan is the 290 um grid with offsets of 203 um and 130.5 um. They came from a first, coarser search of
the same kind made before the script existed. The script's search, run afterwards, puts the count within
five of the lowest, 93.

Result
------

::

   grid of 290 um from (213.1, 141.8) um: 101 points, 18 with no unit cell within 182 um left out, 15 added where unit cells had no cluster
   98 clusters of 13 cells: 1274 spares, 2.89% of 44077 instances

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Clusters on the grid, added
     - 83, 15
   * - Clusters in the bottom arm, left arm
     - 70, 28
   * - Spares, share of release 1.2's instances
     - 1,274, 2.89%
   * - Spare cell area
     - 18,137 um2
   * - Leakage of the spares, typical and slow at 125 C (Liberty, per-cell default)
     - 0.22 uW, 0.93 uW

After the spare stage placed the clusters, the spare check measured each unit's worst cell against the
farthest cell of its nearest cluster. The worst unit is ``u_table`` at 197.0 um, against 200 um. The
182 um reach of the plan leaves 18 um for a cluster's extent, and the stage placed spares up to 41.3 um
from their planned point, so the margin came from the grid's spacing, not from the reach alone.

Not done
--------

The plan was not tried with other cluster mixes, and the search does not report how many points each grid
adds, only the total.
