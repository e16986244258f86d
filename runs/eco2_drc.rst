ECO 2 with the kit's extra DRC rules
====================================

ECO 2 changes the masks from Metal1 to Metal5 and from Via1 to Via4. Its figures came from a partial record
run, and its only whole run was release 1.3's release run, which leaves the kit's extra DRC rules out for a
design of over 10,000 cells. This whole run of the level, without ``--release``, includes those rules. It
also records ECO 2's figures from a whole run.

The run used commit ``58636ed`` in the clean-run environment, with an empty ``HOME`` and only the path, kit, flow
and Python variables set. The command was:

::

   make signoff-eco2-run ECO2_SIGNOFF_FLAGS=--record THREADS=8
   signoff run signoff/aardwolf_advb_eco2.toml --record --out build/signoff/aardwolf_advb_eco2 -j 8

The layouts are release 1.3's build of ``f6fb717``. The content stamps of all eleven stages, from the power
level's sources to ECO 2's layout and synthesis, matched their inputs, so nothing was rebuilt. The DEF that the
sign-off exported is byte-identical to the one from the release run. Note that ``make -n`` lists every stage
here, because it does not run the stamp recipes, so you must compare the stamps by hand.

Result
------

::

   PASS  drc          3 of 3 items passed, 3569 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aardwolf_advb_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed as it did in the release run. The drc check's items, as the report gives them:

.. list-table::
   :header-rows: 1

   * - Item
     - This run
     - Release run of ``f6fb717``
   * - ``gds/wires``
     - 0 shapes of the database are missing from the GDS
     - the same
   * - ``gds/cells``
     - 0 cells differ between the GDS and the database
     - the same
   * - ``deck``
     - ran 862 KLayout rules
     - ran 590 KLayout rules
   * - ``drc_violations``
     - 0
     - 0
   * - Check time
     - 3569 s
     - 1388 s

The 272 extra rules ran as six decks beside the front, back and well decks. The longest took 2706 s. The
sign-off took just under an hour on 8 jobs, and the make target took 60 minutes 8 seconds with the stamp
checks included.

Figures
-------

The run wrote ECO 2's 19 figures into ``runs/signoff.csv``. They match the partial record in every digit
that the file keeps, so the file did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partial record
     - Whole run
   * - ``setup_slack_ns``
     - 0.102007
     - 0.102007
   * - ``hold_slack_ns``
     - 0.127499
     - 0.127499
   * - ``power_mw``
     - 16.2326
     - 16.2326
   * - ``cell_area_um2``
     - 834533
     - 834533
   * - ``core_area_um2``
     - 1.22047e+07
     - 1.22047e+07
   * - ``die_area_um2``
     - 1.23726e+07
     - 1.23726e+07
   * - ``wire_length_um``
     - 5.24906e+06
     - 5.24906e+06
   * - ``period_ns``
     - 9.411
     - 9.411
   * - ``max_delays_ns``
     - 62.879
     - 62.879
   * - ``timed_endpoints``
     - 65169
     - 65169
   * - ``excepted_endpoints``
     - 23048
     - 23048
   * - ``exceptions``
     - 37
     - 37
   * - ``synth_cells``
     - 29380
     - 29380
   * - ``bench_line_cycles``
     - 1012
     - 1012
   * - ``bench_power_from_ns``
     - 70858
     - 70858
   * - ``bench_power_to_ns``
     - 219850
     - 219850
   * - ``bench_bist_cycles``
     - 10314
     - 10314
   * - ``bench_bist_from_ns``
     - 43881
     - 43881
   * - ``bench_bist_to_ns``
     - 118597
     - 118597

The goals read the same as in the release run. ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` are 0, and ``nets_rerouted`` is 30.

Not checked
-----------

Metal density was not checked, and the SRAM macro is a black box to the DRC, as at every level. The
level's BIST power case and its own checks were not run again.
