ECO 2 on the spare base
=======================

ECO 2 makes every BIST abort set each ingest unit's close flag (*Aardwolf-ADVB specification*, section
ECO 2). ``make eco2-layout`` runs ``flow/eco2.tcl`` on the spare base's final database and writes the ECO's
database, DEF, netlist, GDS and picture into ``build/eco2/final``, with the list of spares it took. The
stage took 51 seconds on 8 threads. It adds, removes, moves and resizes no cell, and it stops if any cell's
master, place or orientation differs from the base, fillers included.

What the stage did
------------------

The stage finds each unit's ``close_q`` flop and its BIST request synchroniser by name, takes the cluster
whose NOR2 and inverter are both still tied and lie nearest to the flop, the D pin's driver and the
synchroniser together, and rewires them:

::

   u_ingest0: close_q D from _23155_ and u_ingest0.u_sync_bist.stage2_q by spare_c078_nor2_0 and spare_c078_inv_0 (cluster c078, 40 um to the flag, 42 um to the D driver, 228 um to the request)
   u_ingest1: close_q D from _23161_ and u_ingest1.u_sync_bist.stage2_q by spare_c087_nor2_0 and spare_c087_inv_0 (cluster c087, 191 um to the flag, 214 um to the D driver, 212 um to the request)
   u_ingest2: close_q D from _23165_ and u_ingest2.u_sync_bist.stage2_q by spare_c047_nor2_0 and spare_c047_inv_0 (cluster c047, 217 um to the flag, 212 um to the D driver, 114 um to the request)
   u_ingest3: close_q D from _23169_ and u_ingest3.u_sync_bist.stage2_q by spare_c030_nor2_0 and spare_c030_inv_0 (cluster c030, 150 um to the flag, 142 um to the D driver, 131 um to the request)
   u_ingest4: close_q D from _23171_ and u_ingest4.u_sync_bist.stage2_q by spare_c009_nor2_0 and spare_c009_inv_0 (cluster c009, 79 um to the flag, 69 um to the D driver, 625 um to the request)
   Routed again: 25 nets, 15 of them with wires before; 37 router violations
   Antenna violations: 0
   Cells: 347231, none added, removed, moved or resized; spares taken: 10

The spares are dont_touch, which stops any reconnection, so the stage clears the mark on the two
spares it takes, rewires them and sets it again. The 37 router violations are the zero-area shorts between
port wires and the notch that the released route and ECO 1 report; sign-off's DRC reads none of them.
``u_ingest4``'s request synchroniser stands 625 um from the nearest free pair beside its flag, so that net
runs long; it is a ``clk_pix`` path with 7.75 ns of setup slack.

The 25 nets are five per unit: the old D net, the request's net, the cluster's first tie-low net and the two
new nets. The wires of the touched nets run on Metal1 to Metal5 with Via1 to Via4, before and after, so the
top metals and their vias stay as the base has them.

Timing
------

The stage's own timing, worst over modes and corners, and the worst slack of the new paths (to the five
``close_q`` D pins):

::

   layout        setup WNS  setup TNS   hold WNS   hold TNS   limits
   spare base        0.482      0.000      0.135      0.000        0
   ECO 2             0.482      0.000      0.135      0.000        0

   scene           setup     hold
   slow            7.753    0.884
   fast                -    0.331

Sign-off's partial run of the level (``--only frozen,equiv,rtl,structure,crossings,bench``) passed every
check, with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` of 0 and
``nets_rerouted`` of 30 against the bound of 50: the router moved the wires of five neighbours.
