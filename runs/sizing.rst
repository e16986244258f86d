Table depth from the first synthesis
====================================

The deadline table's depth was set from the cell count of the first full synthesis at the slow corner
(1.08 V, 125 C), with the functional constraints, registers kept one to one and the 15 SRAMs as macros.
Only ``TABLE_DEPTH`` differed between the four runs. The counts are the synthesis tool's own, before scan
insertion, clock trees and repair.

=============  ======  =========  ======================
TABLE_DEPTH    cells   registers  area, macros included
=============  ======  =========  ======================
24             28,856  not read   4,486,544 um2
26             29,616  not read   4,496,549 um2
28             30,206  6,577      4,504,088 um2
32             31,687  6,737      4,524,309 um2
=============  ======  =========  ======================

Each pair of entries costs about 700 cells. ``TABLE_DEPTH`` = 28 comes nearest the planned 30,000 instances,
so it is the RTL's default. The table then holds 14 lines. With all 15 slots of all five sources full, the
poster waits for two free entries before it posts the last line, as requirement 6 allows.
