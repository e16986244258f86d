# Aardwolf-ADVB

Aardwolf-ADVB is a five-source ARINC 818 (ADVB) interleaving transmitter for a mission-display video
concentrator, in IHP SG13G2. Five 24-bit RGB sources arrive on a 74.25 MHz pixel clock. Each line is
stored in one of three line slots per source (15 two-port SRAMs of 1024 x 32) and leaves as two Fibre
Channel frames, in deadline order and within each source's share of the link, as 32-bit words with K
flags to the FC-1 encoder of the SerDes PCS at 106.25 MHz (4.25 GBd). Configuration, status and a March
memory BIST sit behind AXI4-Lite. The block is one flat level, `aardwolf_advb`, on an L-shaped outline
whose northeast quarter is left to the PCS.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of the run named below, drawn by `flow/picture.tcl` from the final DEF.
The specification is `doc/specification.rst`. Ports and registers are in `doc/interface.rst`, chip
integration in `doc/integration.rst`, the review of the plan in `doc/design_review.rst`.

## Targets and results

Every figure below comes from the release run: the whole `signoff run --release` of commit `f5645ec`, made
by `make signoff` on a clean clone with an empty build folder (flow rebuilt from that commit, all three modes
at the slow, typical and fast corners), unless the row names another check. The project's own checks (`make`
targets) ran on the same layout after it. The closure run of commit `4445ee2` gave the same figures. SRAM
timing and power rest on the kit's Liberty for the macro, which is a characterised view; the SRAM's layout
is a black box in DRC and LVS.

| target (requirement) | limit | measured | check |
|---|---|---|---|
| Link clock `clk_link` (12) | 9.411 ns, setup uncertainty 0.283 ns | setup slack +0.367 ns (func and bist, slow_1p08V_125C) | `slack` |
| Pixel clock `clk_pix` (12) | 13.468 ns, asynchronous | met in every mode and corner; crossings bounded by `set_max_delay` | `slack`, `constrained`, `crossings` |
| AXI clock `clk_axi` (12) | 18.822 ns, `clk_link` / 2, port offset +-0.3 ns | met; tree arrival 0.082 ns after `clk_link` at slow (plan: within 0.150 ns) | `slack`, `clocks` |
| Scan shift (12) | 40 ns | setup slack +15.108 ns (shift, slow) | `slack` |
| Hold (8, 12) | 0.050 ns uncertainty, every mode, fast and slow | hold slack +0.076 ns (every mode, fast_1p32V_m40C) | `slack` |
| Port budgets (12) | `pix*` 5.4 ns, `pcs_*` 3.3 ns, `s_axi_*` 10.3 ns | met; port skew 0.189 ns | `sdc`, `slack`, `clocks` |
| Throughput (5) | a 1,280-pixel line within 1,024 link cycles | 1,012 cycles (`test=sustained`, MIN_IDLE 6) | `goals` |
| Outline (9) | fixed at RTL freeze: `die_area_um2` at most 12,372,576 | 4,308 x 2,872 um box, 12,372,576 um2, northeast quarter notched | `goals` |
| Utilisation (12) | 52% of the L-shaped core | 51.90% (placed, 765,989 um2 cells + 3,962,509 um2 macros over 9,110,300 um2) | `make floorplan-check` |
| Signal routing (12) | Metal1 to Metal5 | no signal wire above Metal5 | `routing` |
| Peak power (10) | the workload of `test=sustained` | 35.8 mW, SRAMs 10.2 mW (sign-off command: 26.9 mW, SRAMs 1.2 mW; see below) | `make sram-power`, `power` |
| Static IR drop (12) | 2% per rail at 1.25 x peak: 1.6% at peak, 1.15% held for 125 C | 0.318% (VSS, 3.82 mV; VDD 0.271%, 3.26 mV) at the corrected peak of 35.8 mW, `test=sustained`, typ_1p20V_25C; the sign-off command reads 0.265% at 26.9 mW | `make ir-check`, `ir` |
| Current density (10, 12) | 70% of the LEF limit derated to 50%, at 1.25 x peak | worst 0.552 of that share (Metal5), 0.482 on TopVia1, 0.432 on Metal1, at 1.25 x 35.8 mW; busiest tap 0.185 (VSS, short arm) | `make current-density`, `make grid-reports` |
| Clock trunks (12) | twice minimum width and spacing on Metal4 or Metal5 | rule `clock_trunk` 0.40 um width, 0.42 um spacing on both trunks | `make clock-trunk-check` |
| DRC and LVS (exit 1) | no marker, no error | 0 markers with the main rules, LVS clean; the closure run of `4445ee2` also ran the extra rules, 0 markers | `drc`, `lvs` |
| BIST on the final netlist (4, exit 4) | pass | `test=mbist` passes on the synthesized and final netlists, with its length checked to the cycle (10,314 link cycles) | `gatesim` |
| Scan shift on the final netlist (exit 4) | every chain | 8 chains of 694, 694, 694, 855, 855, 855, 855 and 1,075 flops shift 512 bits clean | `make scan-flush` |
| Size (6) | about 30,000 instances | 30,191 cells at synthesis (`TABLE_DEPTH` 28); 44,761 placed with scan, trees, repair and ties | `size` |
| Coverage | 90% of lines and branches | 99.2% lines, 98.1% branches | `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 80.0% (16 of 20) | `mutants` |

The sign-off command's power analysis takes each SRAM port's memory enable and its read or write enable
as independent pins, so it prices an access state at the square of the enable's duty. The RTL drives both
pins of a port from one enable. The project's own analysis (`make grid-power`) sets each memory enable's
duty to 1 and recomputes the power and the grid, and `make sram-power` counts each macro's accesses in the
window (12,984 writes and 14,400 reads). The own IR-drop and current-density checks judge that corrected
power. The specification's section Power, Peak power gives the method and the figures.

## Status

1. The level is signed off and released. The whole `signoff run --release` of commit `f5645ec` gave
   `SIGNOFF PASS`: 30 checks passed, `record` among them (every figure within 2% of `runs/signoff.csv`), and
   4 were not applicable (`frozen`, `rebuilt`, `levels`, `faults`). Before it, the whole
   `signoff run --record` of commit `4445ee2`, also from an empty build folder, gave `SIGNOFF PASS` with
   29 checks passed and wrote the record, which adds `bench_bist_cycles` 10,314. The records with the
   reports' lines are `runs/release_1_0.rst` and `runs/signoff_closure.rst`.
2. The project's own checks passed on the layout of each run: `make own-checks` gave 15 passed, 0 failed
   (floorplan and scan, clock trunks, current density and IR drop at the corrected peak power, scan flush,
   BIST on a stuck-at cell, four-state reset check, and the selftest of each, including the power grid's
   TopMetal2 spacing check and the hand-off check). `make handoff` then built and checked every view.
3. RTL freeze is declared at commit `fb8582f`. The RTL has not changed since. A later RTL change needs a
   reason from a report, a review or a failing test.
4. The outline at RTL freeze is a 3:2 box of 4,308 x 2,872 um (`die_area_um2` 12,372,576) with its
   northeast quarter notched. It comes from the placed cell area at 52% utilisation of the L-shaped core,
   and the locked limits hold it as a goal.
5. Power at the peak workload is 35.8 mW (typical corner, `test=sustained`), of which the SRAMs draw
   10.2 mW and the clock 8.9 mW. The sign-off command's own figure is 26.9 mW.
6. CI runs `make ci` through `.ci/run`: model tests, `signoff run --only lock,design,bench,coverage,mutants`,
   the flow through global placement, the floorplan and scan check, equivalence of the placed netlist with
   the RTL, and `signoff run --early`. On a clean clone of commit `35f15e2` with an empty `HOME` it gave
   `ci: 6 passed, 0 failed` in 5 minutes 23 seconds, of which coverage took 48 seconds. It does not run
   DRC, LVS, routing or the whole sign-off, which run in `make signoff` (52 minutes for the release run,
   72 minutes for the closure run with the extra DRC rules, each with the own checks and the hand-off).

Open points and known weaknesses:

1. The at-speed BIST power case is reported as information. The sign-off BIST run (`make bist-signoff`:
   `signoff run --only power,ir` with `test=mbist` in mode `bist`) gives 121.4 mW, of which the SRAMs draw
   87.3 mW, with the enables' duty squared. With their true probability (`make bist-power`), the BIST draws
   155.9 mW in that run's window, and 205.8 mW in the March read-write elements (SRAMs 172.0 mW, 38.6 us
   per run). In those elements the static drops are 1.14% (VDD) and 1.38% (VSS) at 25 C. At 1.25 x that
   power, 260 supply segments, vias and taps go over the current-density share, the worst on Metal5 at
   3.52 times it, and the short arm's VSS tap carries 1.08 times its share. The requirements set the grid
   at the functional peak, so the grid was not widened for the BIST case. For the slow corner to hold
   during an at-speed BIST, the chip must keep the block's taps at 1.120 V or more (1.08 V plus
   1.4 x 28.7 mV for 125 C wire resistance); at the functional peak, 1.090 V or more.
2. Five mutants survive in the release run, within the bars: 1 of 30 over all modules and 4 of 20 in
   control logic (numbers as that run drew them). An address bit inverted on BIST reads only while no read
   is issued (30) changes idle SRAM pins. A late `S_ID` load (90) and two configuration handshakes one
   `clk_pix` cycle late (98, 104) change nothing that the specification fixes at the ports. An extra write
   at a line's first pixel (99) lands at word N of the previous line's slot, one past its last word, which
   the link never reads, or in an aborted line's slot, which the next line rewrites before it is posted.
   No register reads the SRAMs, the BIST writes every word before it reads it, and the mutants are
   simulated without the RTL's assertions, so no port-level test can catch it. The specification states
   the words that a line writes (section Ingest rules, Slots). The March element one step longer, a
   survivor before, is now caught by the BIST's length checked to the cycle at the ports
   (`runs/mutants_bist_length.rst`).
3. After a BIST that discarded lines already posted, a source's next container can be preceded by a close
   frame for a container whose frames never left the port. The specification states this outcome.
4. The hand-off Liberty views cover func, shift and bist at each corner, each from its corner's SPEF. They
   leave out the crossing exceptions that `write_timing_model` cannot carry, the reset's own bound and the
   clock definitions, which the chip's SDC must give (`doc/integration.rst`). The slow and fast SPEFs scale
   only capacitance, as sign-off does, while the kit's max and min rule sets also move resistance. The
   abstract gives the L on the `OVERLAP` layer, and the L goes out as an outline DEF too, but no chip
   floorplan has read either yet.
5. The power grid's TopMetal2 check cannot fail through the tap spacing alone: each tap's VDD and VSS bars
   run side by side for 43.5 um, under the 50 um of TM2.bR. Its selftest breaks the rule with wider
   TopMetal1 straps as well.
6. Sign-off analyses static IR drop at 25 C. The project's own check holds the result to 1.15% for the
   higher wire resistance at 125 C, and does not analyse the SRAM's internal grid.
7. The mode SDCs source the sign-off command's port-budget helper, so a chip team that reads them needs
   that file.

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
| `aardwolf_advb.MODE.sdc` | the constraints of each mode |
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
| `make ci` | the test command of CI: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, the floorplan and scan check, equivalence of the placed netlist with the RTL, and `signoff run --early` on the placed layout |
| `make signoff` | the flow to GDS, the whole `signoff run` (`SIGNOFF_FLAGS=--record` or `--release`), the BIST power case (`make bist-signoff`, `make bist-power`), then the project's own checks (`make own-checks`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages; each is redone only when the content of its inputs changes |
| `make handoff` | the hand-off views of the final layout, after `make final`: GDS, abstract LEF and L outline, Liberty for each mode and corner, netlist, SPEF for each corner and the SDC of each mode |
| `make model-test` | the reference model's tests |
| `make bench` | the testbench on the RTL, through `signoff run --only lock,design,bench` |
| `make floorplan-check`, `equiv-placed` | the floorplan and scan check of the placed layout, and its equivalence with the RTL |
| `make clock-trunk-check`, `current-density`, `ir-check` | the clock-trunk rule, current density at 1.25 x peak power, and IR drop with room for 125 C, both at the corrected peak power |
| `make grid-power`, `sram-power`, `grid-reports` | the corrected power and grid analysis of the peak workload, its SRAM access counts, and the hand-off's grid reports |
| `make scan-flush`, `bist-fault`, `x-check` | scan shift through all 8 chains, the BIST on a stuck-at SRAM cell, and no unknown control output after reset, on the final netlist |

Each own check has a `-selftest` target that feeds it a broken input and expects it to fail.
`build/` holds every output. It may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and its tests |
| `constraints/` | the SDC of each mode: `func`, `shift`, `bist` |
| `flow/` | the layout scripts: setup, floorplan, power grid, scan, placement, clock, routing, ECO, hand-off |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `tests/` | the netlist tests and the checks' selftests; `tests/cases/` holds own test inputs |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`) and a record of each run that decided something |
| `doc/` | the specification, interface, integration notes and design review |
