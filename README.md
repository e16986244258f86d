# Aardwolf-ADVB

Aardwolf-ADVB is a five-source ARINC 818 (ADVB) interleaving transmitter for a mission-display video
concentrator, in IHP SG13G2. Five 24-bit RGB sources arrive on a 74.25 MHz pixel clock. Each line is
stored in one of three line slots per source (15 two-port SRAMs of 1024 x 32) and leaves as two Fibre
Channel frames, in deadline order and within each source's share of the link, as 32-bit words with K
flags to the FC-1 encoder of the SerDes PCS at 106.25 MHz (4.25 GBd). Configuration, status and a March
memory BIST sit behind AXI4-Lite. The block is one flat level, `aardwolf_advb`, on an L-shaped outline
whose northeast quarter is left to the PCS.

Release 1.4 adds a derivative for five sources of up to 640 active pixels per line, level
`aardwolf_advb_d640`: release 1.3's function on 15 slots of the kit's 512 x 32 SRAM, on its own L of
3,468 x 2,312 um at 52% utilisation, with a BIST that follows the slot depth. Releases 1.0 to 1.3 stay as
they are, and the release run rebuilt each of them unchanged.

Release 1.3 adds spare cells to the base layers and a first metal-only ECO on them. The spare base,
level `aardwolf_advb_spare`, is release 1.2's routed layout with 1,274 spare cells in 98 clusters, placed
in filler space without moving a cell. ECO 2, level `aardwolf_advb_eco2`, rewires ten of those spares in
Metal1 to Metal5 and Via1 to Via4 alone, so that every close frame that the port sends after a BIST is
debited to its source and the link budget holds. Release 1.2 is release 1.1's function at 30% less peak
power: the same chip-level block (outline, ports and pin positions, macros, power grid and taps), laid out
anew as the level `aardwolf_advb_lp` from release 1.1's RTL with a power patch of 48 clock gates. Release
1.1 is release 1.0 with ECO 1, a functional ECO on the released layout. ECO 1 keeps each source's
containers well formed at the port across a BIST: every SOFi3 is followed by exactly one EOFt of its
source before the next, and a close frame is sent only for a container that is open at the port.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of release 1.3, ECO 2 on the spare base, from the run named below,
drawn by `flow/picture.tcl` from the level's final DEF. The derivative's is in section Release 1.4. At this
scale it matches release 1.2's: the spares and ECO 2's wires are too small to show. The specification is `doc/specification.rst`. Ports and registers
are in `doc/interface.rst`, chip integration in `doc/integration.rst`, the review of the plan, of ECO 1, of
the power patch and of ECO 2 in `doc/design_review.rst`.

## Targets and results

Release 1.3's figures are ECO 2's, from the release run: `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of commit `f6fb717` with an empty build folder, which judged all five levels, and the project's own
checks in it (`make eco2-own-checks`). Release 1.4's release run of commit `a0cdada` gave the same figures
for every released level from byte-identical final DEFs; the derivative's figures stand beside release 1.3's
in section Release 1.4. The sign-off run of commit `0f6b055` against the limits as now locked, which add
the line at `MIN_IDLE` 12 (`line_cycles_min_idle_12`), gave the same figures again at all six levels, and
the new goal's: 1,024 cycles, and 544 at the derivative. Release 1.2's figures come from its release run of commit `77cf5dc`, which the
release run of `f6fb717` repeated. Release 1.1's and release 1.0's figures stand in their own sections
below. Each run covers all three modes at the slow, typical and fast corners. SRAM timing and power rest on
the kit's Liberty for the macro, which is a characterised view. The SRAM's layout is a black box in DRC and
LVS.

| target (requirement) | limit | release 1.3 | release 1.2 | check |
|---|---|---|---|---|
| Peak power, corrected (10; release 1.2) | 30.5 mW, 15% under release 1.1 | 25.1 mW (ECO 2) | 25.1 mW, SRAMs 9.9 mW | `make power-limit`, `make sram-power` |
| Peak power, sign-off command (release 1.2) | 22.9 mW | 16.2 mW | 16.2 mW | `power`, `goals` |
| Link clock `clk_link` (12) | 9.411 ns, setup uncertainty 0.283 ns | setup slack +0.102 ns, func and bist, slow_1p08V_125C | setup slack +0.113 ns, func and bist, slow_1p08V_125C | `slack` |
| Pixel clock `clk_pix` (12) | 13.468 ns, asynchronous | the same | met in every mode and corner; crossings bounded by `set_max_delay` | `slack`, `constrained`, `crossings` |
| AXI clock `clk_axi` (12) | 18.822 ns, `clk_link` / 2, port offset +-0.3 ns | met; tree arrival 0.045 ns after `clk_link` at slow | met; tree arrival 0.045 ns after `clk_link` at slow (plan: within 0.150 ns) | `slack`, `clocks` |
| Scan shift (12) | 40 ns | setup slack +15.139 ns (shift, slow) | setup slack +15.142 ns (shift, slow) | `slack` |
| Hold (8, 12) | 0.050 ns uncertainty, every mode, fast and slow | hold slack +0.127 ns (every mode, fast_1p32V_m40C) | hold slack +0.127 ns (every mode, fast_1p32V_m40C) | `slack` |
| Port budgets (12) | `pix*` 5.4 ns, `pcs_*` 3.3 ns, `s_axi_*` 10.3 ns | met; port skew 0.273 ns | met; port skew 0.262 ns | `sdc`, `slack`, `clocks` |
| Throughput (5) | a 1,280-pixel line within 1,024 link cycles at every `MIN_IDLE` | 1,012 cycles at `MIN_IDLE` 6 (`bench_line_cycles`), 1,024 at `MIN_IDLE` 12 (`line_cycles_min_idle_12`) | 1,012 cycles (`test=sustained`, `MIN_IDLE` 6), 1,024 at `MIN_IDLE` 12 | `bench`, `goals` |
| Containers at the port (ECO 1) | one EOFt per SOFi3 per source, close frames only for open containers, across a BIST | met in all 12 runs of ECO 2's bench | met in all 12 runs of release 1.1's bench, by its container monitor at the port | `bench`, `gatesim` |
| Link budget across a BIST (ECO 2) | every close frame sent debited 9 + `MIN_IDLE` to its source | met in all 12 runs of ECO 2's bench; release 1.2's RTL fails `test=bist_containers` and `test=bist_containers_idle12` (11 and 10 errors) | case b sends a close frame not debited | `bench`, `gatesim`, `make eco2-tests-released` |
| Outline (9) | fixed at RTL freeze: `die_area_um2` at most 12,372,576 | the same; every cell of release 1.2 in place at the spare base, and every cell of the spare base at ECO 2 (`frozen` base layers) | 4,308 x 2,872 um box, 12,372,576 um2, northeast quarter notched; ports, pins, pin order and outline as release 1.1, floorplan as release 1.0 | `goals`, `frozen`, `make floorplan-compare` |
| Utilisation (12) | 52% of the L-shaped core | 52.66% of the final layout without fillers (spares, tree, repair and tie cells included) | 51.84% placed | `make floorplan-check` |
| Signal routing (12) | Metal1 to Metal5 | the same | no signal wire above Metal5 | `routing` |
| Static IR drop (12) | 2% per rail at 1.25 x peak: 1.6% at peak, 1.15% held for 125 C | 0.2013% (VSS) at the corrected peak of 25.1 mW | 0.203% (VSS) at the corrected peak of 25.1 mW; the sign-off command reads 0.155% at 16.2 mW | `make ir-check`, `ir` |
| Current density (10, 12) | 70% of the LEF limit derated to 50%, at 1.25 x peak | worst 0.443 of that share (Metal1) | worst 0.442 of that share (Metal1) at 1.25 x 25.1 mW | `make current-density` |
| Clock trunks (12) | twice minimum width and spacing on Metal4 or Metal5 | the same | rule `clock_trunk` 0.40 um width, 0.42 um spacing on both trunks | `make clock-trunk-check` |
| Clock slew | 0.15 ns at the clock pins, typical corner | met | met | `clocks` |
| Clock gates beside their registers (release 1.2) | each new gate within the larger of 50 um and half its registers' spread from their centre | the same 74 gates, 0 over | 74 gates (48 new, 26 copies of them), worst 386 of 424 um | `make gate-placement` |
| Spare cells (release 1.3) | 1% to 3% of the instances; every unit's logic within 200 um of a whole cluster | 1,274 spares in 98 clusters, 2.89%; worst unit 197.0 um | no spares | `make spare-check` |
| Metal-only ECO (release 1.3) | no cell added, removed or resized; nets rerouted at most 50 | 0, 0, 0; 30 nets; Metal1 to Metal5 and Via1 to Via4 change | | `frozen`, `goals`, `changed_masks.txt` |
| DRC and LVS (exit 1) | no marker, no error | 0 markers with the main rules, LVS clean; the extra rules 0 in the spare base's record run, not run at ECO 2 | 0 markers with the main rules, LVS clean; the extra rules 0 in the record run | `drc`, `lvs` |
| BIST on the final netlist (4, exit 4) | pass | the same, on the ECO level | `test=mbist` passes on the synthesized and final netlists, its length checked to the cycle (10,314 link cycles) | `gatesim` |
| Scan shift on the final netlist (exit 4) | every chain, balanced within 10% | the same 8 chains; the 98 spare flops are on none | 8 chains of 694, 694, 694, 858, 858, 858, 858 and 1,075 flops shift clean | `make scan-flush` |
| Size (6) | about 30,000 instances | 29,380 cells at synthesis of ECO 2's RTL; 1,274 spares in the layout | 29,264 cells at synthesis of the level's RTL | `size` |
| Coverage | 90% of lines and branches | 99.3% lines, 98.2% branches | 99.3% lines, 98.2% branches | `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 85.0% (17 of 20) | 93.3% (28 of 30), 85.0% (17 of 20; the record run 16 of 20) | `mutants` |

The sign-off command's power analysis takes each SRAM port's memory enable and its read or write enable
as independent pins, so it prices an access state at the square of the enable's duty. The RTL drives both
pins of a port from one enable. The project's own analysis (`make grid-power`) sets each memory enable's
duty to 1 and recomputes the power and the grid, and `make sram-power` counts each macro's accesses in the
window. The own IR-drop and current-density checks judge that corrected power. The specification's section
Power, Peak power gives the method and the figures.

## Status

1. Every level is signed off against the limits as now locked, with the goal `line_cycles_min_idle_12`
   (`bench_line_cycles` + 12, the longest line at `MIN_IDLE` 12) at the block and the derivative and the
   derivative's outline as both bounds of `die_area_um2`. `make release` on a clean clone of commit
   `0f6b055` with an empty build folder and an empty `HOME` gave `SIGNOFF PASS` at all six levels (30, 31,
   31, 31, 31 and 30 passed, as in release 1.4's release run), `record` 22 of 22 at each with every figure
   equal to `runs/signoff.csv`, the own checks passing at every level (15, 13, 18, 22, 22 and 23 of each)
   and every hand-off view checked, in 11,631 s. `line_cycles_min_idle_12` is 1,024 of at most 1,024 at
   the five levels of the block and 544 of at most 544 at the derivative, with no cycle to spare; the
   bench and goals runs of each level recorded it first. The records are `runs/signoff_line_goal.rst` and
   `runs/line_cycles_min_idle_12.rst`. The later commits change documents and run records only.
2. Release 1.4 is signed off at all six levels. The release run of commit `a0cdada` (`make release` on a
   clean clone with an empty build folder and an empty `HOME`) gave `SIGNOFF PASS` at each:
   `aardwolf_advb: 30 passed`, `aardwolf_advb_eco1: 31 passed`, `aardwolf_advb_lp: 31 passed`,
   `aardwolf_advb_spare: 31 passed`, `aardwolf_advb_eco2: 31 passed` and `aardwolf_advb_d640: 30 passed;
   not applicable: frozen, rebuilt, levels, faults`, `record` passing at each. The final DEFs of releases
   1.0 to 1.3 are byte-identical to release 1.3's release run, and the derivative's to its recorded run. The
   own checks passed at every level (15, 13, 18, 22, 22 and 23 of each), among them the derivative's
   corrected power of 22.659 mW against 30.5 mW, its pin order against ECO 2's and its spare check, and
   `make handoff` built and checked every view of the six levels. `make signoff SIGNOFF_FLAGS=--release
   SIGNOFF_JOBS=10`, the first command of `make release`, took about 3 hours 3 minutes, and `make -j4
   handoff THREADS=2` about 24 minutes (12,422 s for both). The record is `runs/release_1_4.rst`; the
   derivative's figures stand beside release 1.3's in section Release 1.4.
3. Before it, the derivative's whole `signoff run --record` of commit `fc379ab`, with the kit's extra DRC
   rules, gave `SIGNOFF PASS aardwolf_advb_d640: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record` and wrote its rows into `runs/signoff.csv` (`runs/d640_signoff.rst`). The derivative's
   bench passes 12 of 12 runs and fails 4 of 12 on release 1.3's RTL (`runs/d640_tests.rst`); the fit
   study, the outline and the strips are in `runs/d640_fit_study.rst`, and the layout and its fixes in
   `runs/d640_layout.rst`.
4. Release 1.3 is signed off at all five levels. The release run of commit `f6fb717` (`make signoff
   SIGNOFF_FLAGS=--release` on a clean clone with an empty build folder and an empty `HOME`) gave
   `SIGNOFF PASS` at each: `aardwolf_advb: 30 passed`, `aardwolf_advb_eco1: 31 passed`,
   `aardwolf_advb_lp: 31 passed`, `aardwolf_advb_spare: 31 passed` and `aardwolf_advb_eco2: 31 passed`,
   `record` passing at each. Release 1.0's, 1.1's and 1.2's final DEFs are byte-identical to release 1.2's
   release run, and the spare base's to its record run. The own checks passed at every level (15, 13, 18,
   22 and 22 of each), among them ECO 2's corrected power of 25.091 mW against 30.5 mW and the spare check,
   and `make handoff` built and checked every view of the five levels, with the spare maps and ECO 2's list
   of changed masks. The release run ran `make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`,
   which took 2 hours 37 minutes, and then `make -j4 handoff THREADS=2`, which took 21 minutes; `make
   release` now runs those two commands. The record is `runs/release_1_3.rst`.
5. Before it, the spare base's whole `signoff run --record` of commit `b99f79c`, with the kit's extra DRC
   rules, gave `SIGNOFF PASS aardwolf_advb_spare: 30 passed` and wrote its rows into `runs/signoff.csv`.
   ECO 2's whole `signoff run --record` without `--release` on release 1.3's layouts (commit `58636ed`),
   with the kit's extra DRC rules (862 rules against the release run's 590), gave `SIGNOFF PASS
   aardwolf_advb_eco2: 30 passed`, 0 DRC violations, and figures equal to its earlier partial record
   (`runs/eco2_drc.rst`). ECO 2's tests fail on release 1.2's RTL and pass on ECO 2's (`make eco2-tests`,
   `runs/eco2_tests.rst`), and a fresh review of its patch found no case of medium or high severity
   (`doc/design_review.rst`, Release 1.3: ECO 2 patch).
6. Release 1.2 was signed off at all three levels. The release run of commit `77cf5dc` (`make signoff
   SIGNOFF_FLAGS=--release` on a clean clone with an empty build folder and an empty `HOME`) gave
   `SIGNOFF PASS aardwolf_advb: 30 passed`, `SIGNOFF PASS aardwolf_advb_eco1: 31 passed` and
   `SIGNOFF PASS aardwolf_advb_lp: 31 passed; not applicable: rebuilt, levels, faults`, `record` passing at
   each (release 1.0's and release 1.1's figures unchanged, and both their final DEFs byte-identical to
   release 1.1's release run). The own checks passed at every level (15, 13 and 18 of each), among them
   the power level's corrected power of 25.083 mW against the limit of 30.5 mW, and `make handoff` built and
   checked every view of the three levels. `make signoff` took 1 hour 43 minutes and `make handoff` 11
   minutes. The record is `runs/release_1_2.rst`. Before it, the level's whole `signoff run --record` of
   commit `a98c6c8`, with the kit's extra DRC rules, gave `SIGNOFF PASS` and wrote the level's rows into
   `runs/signoff.csv`. The attempts that led to the layout, with power by group and unit before and after
   and the slack given back, are in `runs/power_attempts.rst`, and the analysis of release 1.1 that chose
   the fixes in `runs/power_analysis.rst`.
7. Release 1.1 was signed off at both levels. The release run of commit `12bf322` (`make signoff
   SIGNOFF_FLAGS=--release` on a clean clone with an empty build folder and an empty `HOME`) gave
   `SIGNOFF PASS aardwolf_advb: 30 passed; not applicable: frozen, rebuilt, levels, faults` and
   `SIGNOFF PASS aardwolf_advb_eco1: 31 passed; not applicable: rebuilt, levels, faults`, `record` passing at
   both (every figure within 2% of `runs/signoff.csv`). The project's own checks passed at both levels
   (`own checks: 15 passed, 0 failed` and `13 passed, 0 failed`), and `make handoff` built and checked every
   view of both levels. That `make signoff` took 1 hour 54 minutes and `make handoff` 7 minutes. The record with
   the reports' lines is `runs/release_1_1.rst`.
8. Before it, the whole `signoff run --record` of the ECO level on commit `1566d54` gave `SIGNOFF PASS`
   and wrote the ECO level's rows into `runs/signoff.csv`. It ran the kit's extra DRC rules too, with 0
   markers. The ECO stage and its figures are recorded in `runs/eco1_layout.rst`, and the ECO's tests, which
   fail on release 1.0's RTL, in `runs/eco1_tests.rst`.
9. Release 1.0 (commit `f5645ec`) stays as it was released. `make final` rebuilds its layout from the same
   scripts, and its level's figures, `record` included, are unchanged in the release run of release 1.1.
10. RTL freeze is declared at commit `fb8582f`. The released RTL in `rtl/` has not changed since, and the
   lock check fails if it does. ECO 1's RTL change is `eco/rtl.patch`, and its testbench change
   `eco/tb.patch`, which make applies to a copy of each (`make eco-sources`). Both are locked with the
   testbench in `tb/`. Release 1.2's power patch is `lp/rtl.patch`, applied on top of ECO 1's
   (`make lp-sources`), and release 1.2 runs release 1.1's bench unchanged. From release 1.3 on, the power
   patch is locked too. ECO 2's changes are `eco/eco2_rtl.patch`, applied after the power patch, and
   `eco/eco2_tb.patch`, applied after ECO 1's testbench change (`make eco2-sources`). No bench item fails,
   so the project keeps no `tb/pending`.
11. The outline at RTL freeze is a 3:2 box of 4,308 x 2,872 um (`die_area_um2` 12,372,576) with its
   northeast quarter notched. It comes from the placed cell area at 52% utilisation of the L-shaped core,
   and the locked limits hold it as a goal. The ECO keeps ports, pins and outline, and release 1.2 keeps
   release 1.0's whole floorplan: outline, pins, macros, supply grid and taps.
12. Power at the peak workload (typical corner, `test=sustained`) is 25.1 mW in release 1.3 (25.091 mW at
   ECO 2 in the release run of `f6fb717`) and in release 1.2, of which the SRAMs draw 9.9 mW, against
   35.9 mW and 10.2 mW in release 1.1. The sign-off command's own figures are 16.2 mW at releases 1.2 and
   1.3 and 26.9 mW at release 1.1.
13. CI runs `make ci` through `.ci/run`: model tests, `signoff run --only lock,design,bench,coverage,mutants`
   at release 1.0's level, `signoff run --only lock,design,bench` at the ECO level, the power level, ECO 2
   and the derivative, the spare check's self-test, and for release 1.0's level, the power level and the
   derivative the flow through global placement, the floorplan and scan check, equivalence of the placed
   netlist with the RTL, and `signoff run --early`; the power level adds the comparison of its floorplan
   with release 1.0's. On a clean clone of commit `b265e1e` with an empty `HOME` and 4 threads, the machine
   otherwise idle, it gave `ci: 20 passed, 0 failed` in 12 minutes 40 seconds. The bench groups
   It does not run the goals group, which needs the layout's figures, nor DRC, LVS, routing or the whole
   sign-off, which run in `make signoff`.

Open points and known weaknesses:

1. Derivative, floorplan: the chosen arrangement fits the short arm with 7.6 um to spare, and its channel
   widths rest on the wires of one routed layout of release 1.2. The sign-off command's `[frozen]` table
   cannot compare pin order across the two outlines, because it reads ECO 2's DEF with the derivative's
   512-word macro views (tried again with signoff 1.6d: it stops at ECO 2's 1,024-word macro); the
   project's pin-order check compares every edge with ECO 2's order instead.
2. Derivative, mutants: 1 of 30 survives over all modules and 4 of 20 in control logic (96, 97, 98, 102),
   none of which the bench's ports show (`runs/d640_tests.rst`); the release run drew the same survivors.
3. Derivative, layout: the shared flow gained four settings for it (`SHORT_ARM_CHANNEL`,
   `STRIP_ROWS_REMOVED`, `SCAN_ENABLE_REBUILD`, `SPARE_SKIP_REGIONS`), each empty or at its released value
   for releases 1.0 to 1.3, whose final DEFs the release run of `a0cdada` rebuilt byte-identical. The
   derivative's extra DRC rules ran in its recorded run, not in the release run, which leaves them out at
   this size, and its DRC did not check density.
4. Interface bounds: the time within which a configuration write reaches a `sof` (32 `clk_pix` cycles),
   the time within which a slot is found free again (8 `clk_pix` cycles after its last word leaves the
   port) and the BIST's lengthening by traffic (the rest of the line on the link, up to 1,050 cycles, and
   16 more) come from reading the RTL, with a stage of metastability at each crossing. No bench run checks
   them at their bounds. By that reading, queued lines lengthen the BIST by at most about 3 cycles.
5. Sign-off runs: `make signoff` keeps the project's rule of one whole sign-off run at a time, so the six
   runs take three hours; only the two chains of levels are built side by side, each at 8 threads, so 16
   threads share the 15 cores for the few minutes of the layout stages.
6. Release 1.3, spare plan: the worst unit (`u_table`) has a whole cluster at 197.0 um, 3 um inside the
   bound. The reach is measured from the cells that keep their unit's name (registers and clock gates); the
   flat layout's other cells carry no unit. ECO 2 needed two spares in each of five clusters, and the plan
   was not changed for it.
7. Release 1.3, slack: the spares cost 11 ps of setup slack at sign-off (+0.113 to +0.102 ns). The worst
   path (`u_mbist.check2_kind_q[1]` to `mismatch_q[2]`) is release 1.2's with no cell moved: tie wires of
   clusters c093, c094 and c090 beside three of its nets add 0.77, 0.51 and 0.07 fF, and release 1.2's
   parasitics of those nets give back 10.8 of the 10.9 ps (`runs/spare_setup_trace.rst`). The stage's own
   timing saw the same capacitance but does not list this path among its ten worst of `clk_link`.
8. Release 1.3, ECO 2: four of eleven hand-made mutants of its logic survive, each for a reason given in
   `runs/eco2_tests.rst` (the flag set after the request falls, the term set below the post's clear, the
   old abort term dropped, and the term taken from the unsynchronised request, which only a crossing check
   could show). A BIST on a source that has seen no `sof` since reset is not run, and a `MIN_IDLE` lowered
   while lines are queued (an over-debit) is not exercised.
9. Release 1.3, credit: after a BIST, a source's first line is debited a close frame that is not sent
   whenever no container of the source is open at the port, now also for a source between containers, and
   for a source disabled over the BIST its first line after it is enabled again, possibly long after
   (review rows E2-2 and E2-6, low).
10. Release 1.3, hand-off: the mask comparison reports a layer as changed when the two layouts draw the same
   area in different pieces, so it can over-report, never under-report. Only ECO 2's views were compared
   with the spare base's.
11. Release 1.2 (power level). Five mutants survive in the release run, within the bars: 2 of 30 over all
   modules and 3 of 20 in control logic. The record run also let survive one that inverts the reset term of
   a slot's capture gate (99), which the release run set aside; it leaves the gate open outside reset, so
   only power changes and no port can show it. Two configuration handshakes one
   `clk_pix` cycle late (97, 104) and a constant bit in the ingest unit's word write (98) match survivors
   of the released levels. An inverted read address bit of the BIST controller while no read is issued (5)
   changes idle SRAM pins only, like survivor 30 of the released levels. An inverted `lower_first_q` bit
   (33) flips the order of slots 8 (source 2) and 12 (source 4) in the poster's choice of the oldest full
   slot, which matters only while both are full and waiting at once. Read from the RTL and not traced in
   simulation, the bench never brings them there. The bench is locked, so no test was added for it.
12. Release 1.2: three of release 1.1's `clk_axi` clock gates (`u_csr.u_gate_read`,
   `u_csr.g_source[3].u_gate_cfg`, `u_csr.g_source[1].u_gate_snap`) lie 443 to 724 um from their registers'
   centre on the new layout, over the bound that the new gates meet. The clock stage leaves `clk_axi`'s
   gates as placed, because moving them put `clk_axi` 0.150 ns after `clk_link`. The bound itself (the
   larger of 50 um and half the registers' spread) was set here from the measured spread of a leaf's flops.
13. Release 1.2 gives back 0.241 ns of setup slack (+0.354 to +0.113 ns). Trees rooted on inverters drew
   1.2 mW less clock power in a hand-mended run, but the clock stage's own change for them missed hold at
   global routing, so the level roots its trees on buffers (`runs/power_attempts.rst`, attempts 2 and 3).
14. Release 1.2: the last change to the power patch (one stage-1 load flag per source) came after the
   review's side-by-side comparison with release 1.1 and was run on release 1.1's bench and in the level's
   sign-off run only. Registers whose only enable would come from `clk_axi` stay ungated (0.97 mW in
   release 1.1's analysis).
15. Release 1.2's at-speed BIST case, as information: 116.0 mW in the sign-off BIST run, 150.2 mW in its
   window and 200.1 mW in the March read-write elements with the SRAM accesses counted; the grid was not
   widened for it, and the taps' need of 1.120 V or more during an at-speed BIST stands.
16. The at-speed BIST power case is reported as information. The sign-off BIST run (`make bist-signoff`:
   `signoff run --only power,ir` with `test=mbist` in mode `bist`) gives 121.5 mW, of which the SRAMs draw
   87.3 mW, with the enables' duty squared. With their true probability (`make bist-power`), the BIST draws
   155.9 mW in that run's window, and 205.9 mW in the March read-write elements (SRAMs 172.0 mW, 38.6 us
   per run). In those elements the static drops are 1.14% (VDD) and 1.38% (VSS) at 25 C. At 1.25 x that
   power, 260 supply segments, vias and taps go over the current-density share, the worst on Metal5 at
   3.52 times it, and the short arm's VSS tap carries 1.08 times its share. The requirements set the grid
   at the functional peak, so the grid was not widened for the BIST case. For the slow corner to hold
   during an at-speed BIST, the chip must keep the block's taps at 1.120 V or more (1.08 V plus
   1.4 x 28.7 mV for 125 C wire resistance); at the functional peak, 1.090 V or more. The figures are
   release 1.0's; the ECO level's differ by under 0.1 mW (`make eco-bist-power`).
17. Five mutants survive at each released level, within the bars: 1 of 30 over all modules and 4 of 20 in control
   logic (numbers as each run drew them). An address bit inverted on BIST reads only while no read is
   issued (30) changes idle SRAM pins. A late `S_ID` load (90) and two configuration handshakes one
   `clk_pix` cycle late (98, 104) change nothing that the specification fixes at the ports. An extra write
   at a line's first pixel (99) lands at word N of the previous line's slot, one past its last word, which
   the link never reads, or in an aborted line's slot, which the next line rewrites before it is posted.
   No register reads the SRAMs, the BIST writes every word before it reads it, and the mutants are
   simulated without the RTL's assertions, so no port-level test can catch it. The specification states
   the words that a line writes (section Ingest rules, Slots).
18. No drawn mutant fell in ECO 1's new logic, so seven hand-made changes of it were run through all twelve
   runs. Six were caught. The seventh sends a close frame on an open flag and `first` alone, without
   `close_prev`. It cannot show at the ports, because a line that carries `close_prev` also carries
   `first` under the ingest rules (`runs/eco1_tests.rst`).
19. Releases 1.1 and 1.2: after a BIST, a source's first line is debited the close frame that `close_prev`
   asks for, sent or not. Once per source and BIST, a line can be debited 9 + `MIN_IDLE` cycles that it
   does not send, or send a close frame that it was not debited for. The specification states this
   (section Deadlines and credit, Credit, release 1.2 rule), and both BIST container runs check the debit.
   Release 1.3 closes the second half.
20. The ECO's container runs check each source's phase at the write to `BIST_CONTROL`, not when the BIST
   request reaches the units, and `test=bist_containers_idle12` starts its BIST about 50 link cycles before
   the builder would ask for its next line. Both runs use seed 1 and lines of 64 pixels. The monitor's
   check that a frame names its source was never seen to fail.
21. Three guards of the ECO script (a second load of `granted_close` in the cone, the moved pin reaching more
   than `sending_close`, too little filler room) have not been seen to fail on a bad input.
22. The hand-off Liberty views cover func, shift and bist at each corner, each from its corner's SPEF. They
   leave out the crossing exceptions that `write_timing_model` cannot carry, the reset's own bound and the
   clock definitions, which the chip's SDC must give (`doc/integration.rst`). The slow and fast SPEFs scale
   only capacitance, as sign-off does, while the kit's max and min rule sets also move resistance. The
   abstract gives the L on the `OVERLAP` layer, and the L goes out as an outline DEF too, but no chip
   floorplan has read either yet.
23. The hand-off SDCs stand alone. Their clock arrivals come from the hand-off's SPEF, whose clock arrivals
   lie about 40 ps from those of sign-off's own extraction. In shift mode, the feedthrough from `rst_n` to
   `s_axi_arready` reads 0.49 ns better at the slow corner with the stand-alone SDC (15.60 against
   15.11 ns), because the timer adds the reference register's arrival to such a path's input side only.
   The hand-off check lists feedthroughs and does not compare them.
24. The power grid's TopMetal2 check cannot fail through the tap spacing alone: each tap's VDD and VSS bars
   run side by side for 43.5 um, under the 50 um of TM2.bR. Its selftest breaks the rule with wider
   TopMetal1 straps as well. It and the hand-off check's selftest read only release 1.0's files.
25. Sign-off analyses static IR drop at 25 C. The project's own check holds the result to 1.15% for the
    higher wire resistance at 125 C, and does not analyse the SRAM's internal grid.
26. The ECO level has no placed database, so its floorplan and scan check reads the ECO's final layout
    without fillers, and its utilisation counts the tree, repair and tie cells (52.38%).

## Release 1.4

Release 1.4 is commit `a0cdada`, signed off by its release run (`runs/release_1_4.rst`). It adds the
derivative and leaves releases 1.0 to 1.3 as they were.

The derivative `aardwolf_advb_d640` serves five sources of up to 640 active pixels per line. Its RTL is
release 1.3's (ECO 2's) with `d640/rtl.patch`: 512-word slots on `RM_IHPSG13_2P_512x32_c2_bm_bist`, a
largest width of 640 pixels with larger widths clamped, and a BIST controller that follows the slot depth.
Its bench is ECO 2's with `d640/tb.patch`, inside the cap of 12 runs. The specification's section Derivative
aardwolf_advb_d640 gives every figure and its derivation, and the integration notes give what the chip sees.
Its figures below come from the release run of commit `a0cdada`, whose derivative layout is byte-identical to
that of the whole recorded sign-off run of commit `fc379ab`, and from the own checks and hand-off in it.

| figure | limit | derivative | release 1.3 |
|---|---|---|---|
| line at the port, `MIN_IDLE` 6 (`bench_line_cycles`) | 544 (1,024 for 1,280 pixels) | 532 | 1,012 |
| line at the port, `MIN_IDLE` 12 (`line_cycles_min_idle_12`, `bench_line_cycles` + 12) | 544 (1,024 for 1,280 pixels) | 544 | 1,024 |
| BIST with the link idle | | 5,194 cycles (5,124 of March) | 10,314 cycles |
| peak power by the command (`power_mw`) | 22.9 mW | 16.118 mW | 16.233 mW |
| corrected peak power (`make power-limit`) | 30.5 mW | 22.659 mW | 25.091 mW |
| setup and hold slack, worst mode and corner | 0 | +1.195 ns, +0.125 ns | +0.102 ns, +0.127 ns |
| outline (`die_area_um2`) | 8,018,016 um2, both bounds | 3,468 x 2,312 um, 8,018,016 um2 | 4,308 x 2,872 um |
| utilisation, placed and final | 51% to 53% | 51.30%, 52.63% | 52.66% final |
| static drop, sign-off and corrected | 1.6%, 1.15% | 0.139%, 0.168% | 0.155%, 0.201% |
| current density at 1.25 x | 1.0 | 0.368 | 0.443 |
| synthesised cells (`synth_cells`) | 60,000 | 29,243 | 29,380 |
| spare cells | | 1,144 in 88 clusters | 1,274 in 98 clusters |
| own checks | | 23 of 23 | 22 of 22 |

The floorplan keeps release 1.3's rows: sources 2 to 4 in three rows of three in the long arm and sources
0 and 1 in three rows of two in the short arm, every macro in R0 or MX. Release 1.3's strips need 2,081 um
across a short arm that is 1,714 um wide, so each strip was sized from the wires that release 1.3 routes
across it (`make d640-fit-study`, `runs/d640_fit_study.rst`). The 40 um west strip carries wires alone.
The layout needed three changes to the shared flow, each under a setting that the released levels leave
empty: the scan-enable tree built again, and kept at its size, once the clock gates stand at their
registers; the west strip's rows removed beside the macro rows; and the spare stage kept out of the
read-capture strips (`runs/d640_layout.rst`).

![Routed layout of the derivative](doc/images/layout_d640.png)

The picture is the derivative's routed layout, drawn by `flow/picture.tcl` from the final DEF of its recorded
run of `fc379ab`, which the release run rebuilt byte-identical.

## Release 1.3

Release 1.3 is commit `f6fb717`: the spare base `aardwolf_advb_spare` and, on it, ECO 2
`aardwolf_advb_eco2`. Releases 1.0 to 1.2 stay as they were released and rebuild byte for byte from the same
files. The figures below come from the release run of that commit and from the stages' reports
(`runs/spare_base.rst`, `runs/eco2_layout.rst`).

The spare plan (*Aardwolf-ADVB specification*, section Spare cells; `runs/spare_plan.rst`):

| figure | value |
|---|---|
| cluster mix | one each of `sg13g2_nand2_1`, `nor2_1`, `inv_1`, `a21oi_1`, `o21ai_1`, `mux2_1`, `xor2_1`, `xnor2_1`, `buf_2` and `sdfrbp_1`, two `tielo` and one `tiehi` |
| clusters | 98 on a 290 um grid over both arms (83 on the grid, 15 added where unit cells had none within reach) |
| spares | 1,274, 2.89% of release 1.2's 44,077 instances; 18,137 um2 |
| ties | every input on a tie cell of its cluster, eight at most a tie; flops in reset, clock, scan enable and scan data tied low |
| reach | every unit's registers and clock gates within 200 um of a whole cluster; worst `u_table` at 197.0 um |
| leakage | 0.22 uW typical, 0.93 uW slow at 125 C |
| insertion | a stage on release 1.2's routed layout (`flow/spare.tcl`), moving no cell; 45 s |

What ECO 2 changed:

1. Rule: every BIST abort sets each ingest unit's close flag, so the first line that a source posts after a
   BIST carries `close_prev` and is debited its close frame. Every close frame that the port sends is then
   debited 9 + `MIN_IDLE` at the `MIN_IDLE` of its posting. A line can still be debited a close frame that
   is not sent, only as its source's first line after a BIST, and a `MIN_IDLE` changed while lines are
   queued moves each queued line's debit by up to 3 times the change (specification, section Deadlines and
   credit, Credit).
2. RTL: one term in the flag's set condition (`eco/eco2_rtl.patch`); tests in `eco/eco2_tb.patch`, which
   fail on release 1.2's RTL (`runs/eco2_tests.rst`).
3. Layout: one spare NOR2 and one spare inverter per ingest unit, from clusters c078, c087, c047, c030
   and c009; no cell added, removed, moved or resized, fillers included.
4. Nets: 25 with a changed pin, 30 rerouted by sign-off's count (bound 50).
5. Masks: Metal1 to Metal5 and Via1 to Via4 change; every base layer, TopVia1, TopMetal1, TopVia2 and
   TopMetal2 do not (`changed_masks.txt` in ECO 2's hand-off).
6. Slack: setup +0.113 ns in release 1.2, +0.102 ns on the spare base, +0.102 ns after ECO 2; hold
   +0.127 ns at all three.

`make handoff` writes the spare base's views into `build/spare/handoff/` and ECO 2's into
`build/eco2/handoff/`, each with its spare map (`spare_map.csv`). What stays open is listed under Open
points above, items 5 to 10, with the earlier releases' items after them.

## Release 1.2

Release 1.2 is commit `77cf5dc`, the power level `aardwolf_advb_lp`: release 1.1's RTL with the power patch `lp/rtl.patch`,
laid out anew through the whole flow on the released floorplan, with three settings of its own
(`lp/config.mk`). It keeps release 1.1's function at the ports, its outline, ports and pin positions, its
macros, power grid and taps (*Aardwolf-ADVB specification*, section Release 1.2: power). The figures below
are those of release 1.2's release run of commit `77cf5dc` (the same as the level's record run of `a98c6c8`)
and of release 1.1's release run.

| power by group (mW, corrected) | release 1.1 | release 1.2 | change |
|---|---|---|---|
| registers | 14.60 | 6.76 | -7.84 |
| clock tree buffers | 8.77 | 5.95 | -2.82 |
| SRAMs | 10.18 | 9.95 | -0.23 |
| other logic | 2.18 | 2.06 | -0.12 |
| clock gates | 0.14 | 0.35 | +0.21 |
| leakage | 0.02 | 0.02 | 0.00 |
| total | 35.88 | 25.08 | -10.80 (-30.1%) |
| sign-off command's figure | 26.94 | 16.22 | -10.72 (-39.8%) |

What changed:

1. RTL: 48 clock gates, each an `advb_clock_gate` with its scan enable, on the register groups that the
   power analysis of release 1.1 ranked first: the poster's metadata, handshake, posted pair and last
   deadlines, the builder's current and granted frame, the slots' read-capture registers, stage 1 of the read
   multiplexer, the ingest units' line state and counters, the scheduler's credits, the idle BIST
   controller and the late count. Each slot's write data pins hold while the slot is not written. Seven flops
   are new (gate enables), and synthesis gives 29,264 cells against 30,225.
2. Flow: the trees are rooted on buffers (`CTS_ROOT_BUFFER`), and before the trees are built each
   `clk_link` and `clk_pix` gate moves beside its registers and is copied where they lie in two groups over
   400 um apart (78 copies). The released levels leave these settings empty.
3. Slack: setup +0.354 to +0.113 ns (slow corner, worst path now in `u_mbist`), hold +0.076 to +0.127 ns
   (fast corner).
4. Scan: the four `clk_link` chains hold 858 flops each (release 1.1: 855, 855, 860, 855).

`make handoff` writes release 1.2's views into `build/lp/handoff/`, with the same files as release 1.1's. What
stays open is listed under Open points above, items 11 to 15, with the earlier releases' items after them.

## Release 1.1

Release 1.1 is commit `12bf322`: release 1.0's layout with ECO 1 applied by `make eco-layout`. It was
signed off by the release run described under Status, which gave `SIGNOFF PASS` at both levels. The record
with the reports' lines is `runs/release_1_1.rst`.

ECO 1 changes the rule for close frames at the port (*Aardwolf-ADVB specification*, sections Frame formats,
Containers at the port, and ECO 1). In release 1.0 a close frame followed the ingest unit's close flag, so a
BIST could send a close frame for a container that never opened at the port, or leave a container without
its EOFt. In release 1.1 the frame builder keeps one open flag per source and sends a close frame only while
that source's container is open at the port.

| ECO 1 | release 1.0 | release 1.1 |
|---|---|---|
| rule at the port | close frame when the line carries `close_prev` | close frame when the source's container is open at the port and the line starts another |
| cells added, removed | | 29 added (23 gates, 5 scan flops, 1 clock leaf buffer), 0 removed, 0 moved or resized |
| nets routed again | | 49 (42 with a new pin, 7 moved by the router) |
| setup slack, slow | +0.367 ns | +0.354 ns (a clock buffer on the new leaf's parent net delays the CRC's launch) |
| hold slack, fast | +0.076 ns | +0.076 ns |
| scan chain 5 (`clk_link`) | 855 flops | 860 flops |
| `test=bist_containers`, `test=bist_containers_idle12` | fail, 12 errors each | pass |

`make handoff` writes release 1.1's hand-off into `build/eco1/handoff/` and release 1.0's into
`build/handoff/`, each with the same files:

| file | contents |
|---|---|
| `aardwolf_advb.gds` | the layout, with the cells and SRAM macros merged |
| `aardwolf_advb.lef`, `aardwolf_advb.outline.def` | the abstract, with the L on `OVERLAP` and TopMetal2 free but for the taps, and the L outline as a DEF |
| `aardwolf_advb.v` | the final netlist, scan stitched |
| `aardwolf_advb_MODE_CORNER.lib` | a timing view for each mode (`func`, `shift`, `bist`) at each corner |
| `aardwolf_advb_CORNER.spef` | the parasitics at each corner |
| `aardwolf_advb_MODE_CORNER.sdc` | the constraints of each mode at each corner, standing alone: the clock arrivals that set the port budgets are written out as values from the final layout |
| `grid/` | IR drop per rail with pictures, current density by layer and the tap currents, at the corrected peak power |
| `check.log` | the hand-off's check of the views against the layout, including each SDC read in a bare timing session |

What stays open at release 1.1 is listed under Open points above. Release 1.1 rebuilds from its commit:
`make final` rebuilds release 1.0's layout, and `make eco-layout` applies ECO 1 to it.

## Release 1.0

Release 1.0 is commit `f5645ec`. It was signed off by `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of that commit with an empty build folder and an empty `HOME`, which gave
`SIGNOFF PASS aardwolf_advb: 30 passed; not applicable: frozen, rebuilt, levels, faults`. The project's
own checks gave `own checks: 15 passed, 0 failed` on the same layout, and `make handoff` built and checked
every view (`Hand-off views agree with the abstract, the netlist and each other`). The whole sequence took
52 minutes. The record with the report's lines is `runs/release_1_0.rst`. No figure moved from the closure
run of `4445ee2`, so the release run did not record. At a release of this size the sign-off leaves out the
kit's extra DRC rules, which the closure run ran with 0 markers.

`make handoff` writes the hand-off into `build/handoff/`:

| file | contents |
|---|---|
| `aardwolf_advb.gds` | the layout, with the cells and SRAM macros merged |
| `aardwolf_advb.lef`, `aardwolf_advb.outline.def` | the abstract, with the L on `OVERLAP` and TopMetal2 free but for the taps, and the L outline as a DEF |
| `aardwolf_advb.v` | the final netlist, scan stitched |
| `aardwolf_advb_MODE_CORNER.lib` | a timing view for each mode (`func`, `shift`, `bist`) at each corner |
| `aardwolf_advb_CORNER.spef` | the parasitics at each corner |
| `aardwolf_advb.MODE.sdc` | the constraints of each mode, which source the sign-off command's port-budget helper (from release 1.1 on, `make handoff` writes stand-alone SDCs for both levels instead) |
| `grid/` | IR drop per rail with pictures, current density by layer and the tap currents, at the corrected peak power |
| `check.log` | the hand-off's check of the views against the layout |

The chip integration notes (`doc/integration.rst`) say how to place the block and what the views leave
out. What stays open at the release is listed under Open points above. The released design rebuilds from
its commit. A change to the released block comes as an ECO on its database, or as a derivative with its
own configuration, and leaves the released RTL and scripts as they are.

## Build and test

You need the IHP SG13G2 kit in `$PDK_ROOT`, the IHP platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, OpenROAD, KLayout, Python 3 with pytest, and the sign-off command `signoff`. `signoff` is the
project's sign-off. It is installed on the machine and is not part of this repository. The synthesis,
layout, simulation and equivalence tools, with their versions and the step that each runs, are named in
`tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: model tests, `signoff run --only lock,design,bench,coverage,mutants`, `signoff run --only lock,design,bench` at the ECO level, the power level, ECO 2 and the derivative, the spare check's self-test, the power level's and the derivative's flow through placement with their checks, the flow through global placement, the floorplan and scan check, equivalence of the placed netlist with the RTL, and `signoff run --early` on the placed layout |
| `make signoff` | all six levels, one whole `signoff run` at a time (`SIGNOFF_FLAGS=--record` or `--release`; `ECO2_SIGNOFF_FLAGS` for ECO 2 alone): the two chains of levels are built side by side first at 8 threads each (release 1.0, ECO 1 and the derivative; release 1.2, the spare base and ECO 2), then each level's run in turn, with each level's BIST power case and own checks beside the next level's run |
| `make release` | the release run: `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`, then `make -j4 handoff THREADS=2`. Release 1.4's run of them took about 3 hours 3 minutes and 24 minutes for six levels (12,422 s), release 1.3's 2 hours 37 minutes and 21 minutes for five |
| `make d640-sources`, `d640-tests`, `d640-tests-released` | the derivative's patched RTL and testbench, and its twelve bench runs on its RTL and on release 1.3's, where four fail |
| `make d640-synth` to `d640-routed`, `d640-spare-plan`, `d640-layout` | the derivative's flow stages in `build/d640/flow` with `d640/config.mk`, its spare plan written again from its routed layout, and the spare stage into `build/d640/final` |
| `make d640-fit-study`, `d640-own-checks`, `signoff-d640` | the fit study of the derivative's outline and strips, its own checks, and its whole sign-off run with its checks |
| `make eco-sources`, `eco-synth`, `eco-layout` | the patched copies of the RTL and testbench, the synthesis of the patched RTL, and the ECO stage on the released layout |
| `make eco-tests`, `eco-tests-released` | every bench run of the patched testbench on the ECO's RTL, and on release 1.0's RTL, where the two BIST container runs fail |
| `make lp-sources`, `lp-tests`, `lp-synth` to `lp-final` | release 1.2's power level: its patched RTL, release 1.1's bench on it, and its flow stages in `build/lp/flow` |
| `make spare-plan`, `spare-layout`, `spare-own-checks` | release 1.3's spare base: the plan written again from release 1.2's final DEF, the spare stage on release 1.2's routed layout in `build/spare/final`, and release 1.2's own checks on the base with the spare check and the hand-off tools' self-tests |
| `make eco2-sources`, `eco2-tests`, `eco2-tests-released`, `eco2-mutants` | ECO 2's patched RTL and testbench, its twelve bench runs on ECO 2's RTL and on release 1.2's (where the two BIST container runs fail), and its hand-made mutants with the listed survivors |
| `make eco2-synth`, `eco2-layout`, `eco2-own-checks` | the synthesis of ECO 2's RTL, the metal-only ECO stage on the spare base in `build/eco2/final`, and the own checks on its layout, with the spare check holding the ten spares it took to their place |
| `make lp-own-checks`, `power-limit`, `floorplan-compare` | the power level's own checks, with the 30.5 mW corrected power limit and the comparison of its floorplan with release 1.0's |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages; each is redone only when the content of its inputs changes |
| `make handoff` | the hand-off views of all six levels, after `make signoff`: GDS, abstract LEF and L outline, Liberty for each mode and corner, netlist, SPEF for each corner, a stand-alone SDC for each mode and corner, and the grid reports |
| `make handoff-d640` | the derivative's hand-off into `build/d640/handoff/`, with its own macro's views and its spare map |
| `make handoff-spare`, `handoff-eco2` | the hand-off of the spare base into `build/spare/handoff/` and of ECO 2 into `build/eco2/handoff/`, which `make handoff` also builds: the same views as release 1.2, the spare map `spare_map.csv` with each spare's cell, place, orientation and state (`free`, or `taken` by ECO 2), and for ECO 2 `changed_masks.txt`, which lists the GDS layers that differ from the spare base's |
| `make spare-map-selftest`, `changed-masks-selftest` | the spare map on a small DEF and on broken copies of it, and the mask comparison on small GDS files that the test writes (one changed on Metal2, one with a via moved, one with a cell changed, one against itself) and on missing or broken files |
| `make model-test` | the reference model's tests |
| `make bench` | the testbench on the RTL, through `signoff run --only lock,design,bench` |
| `make floorplan-check`, `equiv-placed` | the floorplan and scan check of the placed layout, and its equivalence with the RTL |
| `make spare-check` | the spare cells of a layout (`SPARE_CHECK_DEF`, by default the spare level's) against `spare/plan.csv` and `spare/mix.csv`, by cluster and arm, with tied inputs, unloaded outputs, the flop off clock trees and scan chains, each spare within 60 um of its plan point and each unit's logic within 200 um of a whole cluster (`SPARE_USED` names the spares that an ECO has taken) |
| `make clock-trunk-check`, `current-density`, `ir-check` | the clock-trunk rule, current density at 1.25 x peak power, and IR drop with room for 125 C, both at the corrected peak power |
| `make grid-power`, `sram-power`, `grid-reports` | the corrected power and grid analysis of the peak workload, its SRAM access counts, and the hand-off's grid reports |
| `make power-analysis`, `power-compare`, `gate-placement` | the peak power of a level's sign-off run by group, unit, clock gate and register, the comparison of two such analyses, and each clock gate's distance from the centroid of its flops (`make power-analysis-selftest` feeds both a broken input) |
| `make scan-flush`, `bist-fault`, `x-check` | scan shift through all 8 chains, the BIST on a stuck-at SRAM cell, and no unknown control output after reset, on the final netlist |

Each own check has a `-selftest` target that feeds it a broken input and expects it to fail.
`build/` holds every output. It may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench |
| `eco/` | ECO 1 and ECO 2: their RTL and testbench patches, design files and make targets |
| `lp/` | release 1.2's power level: its RTL power patch, design file, settings and make targets |
| `spare/` | release 1.3's spare base: the plan of the clusters (`plan.csv`, written by `make spare-plan`), their mix and the make targets |
| `d640/` | the derivative `aardwolf_advb_d640`: its RTL and testbench patches, design file, settings, spare plan (`spare_plan.csv`, written by `make d640-spare-plan`) and make targets for its bench, layout and own checks |
| `model/` | the reference model and its tests |
| `constraints/` | the SDC of each mode: `func`, `shift`, `bist` |
| `flow/` | the layout scripts: setup, floorplan, power grid, scan, placement, clock, routing, ECO, spare and ECO 2 stages, hand-off |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, the spare plan and the fit study |
| `tests/` | the netlist tests and the checks' selftests; `tests/cases/` holds own test inputs |
| `signoff/` | the sign-off configurations of the six levels and the locked limits of the block and of the derivative |
| `runs/` | the table of runs (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`) and a record of each run that decided something |
| `doc/` | the specification, interface, integration notes and design review |
