run,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,notes
place_no_repair,24f81b6,place,-3.202,-41.924,,,,799644,"global placement only, density 0.60; func slow; worst u_mbist.check2_addr_q to u_mbist.mismatch_q; see place_repair.rst"
place_repair,c0c3a7f+,place,0.467,0.000,-0.581,,,764924,"ports buffered, repair of limits and setup after placement; hold before the tree, ideal clocks; see place_repair.rst"
clock_macros_on_tree,c0c3a7f+,cts,,,,,,,"SRAM clock pins on the builder's tree: B_CLK 0.2 to 0.5 ns ahead of rdata_q at slow; see clock_sram_balance.rst"
gr_first_floorplan,c0c3a7f+,global_route,,,,32291,,,"density 0.60, adjustments 0.65/0.5/0.15/0.15; twice the routable capacity at the notch corner; stopped; see route_congestion.rst"
gr_adjustments,c0c3a7f+,global_route,,,,4985,,,"density 0.45, adjustments down to 0.1/0.1/0.05/0.05; notch corner still 2.03 times; see route_congestion.rst"
gr_corner_channel,c0c3a7f+,global_route,,,,1954,,,"third long-arm column east of the notch corner; overflow in 20 um column gaps; see route_congestion.rst"
gr_column_channel,c0c3a7f+,global_route,,,,215,,,"60 um between macro columns; long arm channel and south strip over; see route_congestion.rst"
gr_density_030,c0c3a7f+,global_route,,,,1,,,"rows R0/MX/R0, density 0.30, column channel 100 um; see route_congestion.rst"
route_first,c0c3a7f+,route,0.255,0.000,0.021,0,43,800756,"long arm channel 110 um; 37 notch pin markers and 6 TopVia1 cut markers; see route_congestion.rst"
route_column_110,c0c3a7f+,route,0.176,0.000,0.021,0,37,803576,"Metal2-Metal5; sign-off slack passed, electrical failed on scan_out buffers; see route_first_gds.rst"
gr_scan_out_buffers,c0c3a7f+,global_route,0.071,0.000,0.008,3,,,"scan_out buffered; mouth of the long arm channel over; stopped; see route_congestion.rst"
route_metal1,c0c3a7f+,route,0.288,0.000,0.026,0,37,804726,"Metal1-Metal5; sign-off slack failed on shift removal at rst_n by 0.028 ns; see route_first_gds.rst"
final_all_modes,c0c3a7f+,final,0.292,0.000,0.083,0,37,805969,"shift and bist modes in repair from the tree on; ECO mended hold -0.003 ns; sign-off slack, electrical, clocks passed (setup 0.261, hold 0.055 ns); trunk check failed; see route_first_gds.rst"
trunk_roots_moved,c0c3a7f+,final,0.234,0.000,0.013,0,37,804162,"first trunk buffers 20 um inside the core, trunk layers held per net; trunk check: clk_pix passed, clk_link failed on 10 um at the least width; sign-off passed, hold 0.007 ns; see clock_sram_balance.rst"
metal3_free,c0c3a7f+,final,0.174,0.000,0.035,0,37,,"Metal3 adjustment 0, clock layer range on trunks only; sign-off passed, hold 0.0005 ns on a scan shift path; see route_first_gds.rst"
hold_margin_010,c0c3a7f+,final,0.082,0.000,0.128,0,37,822139,"hold margin 0.10 ns, ECO floor 0.06 ns, clock pins between Metal5 straps; sign-off setup -0.007 ns at u_slot_1_1.rdata_q[11]; see route_first_gds.rst"
sram_clock_earliest,c0c3a7f+,final,0.298,0.000,0.127,0,37,,"B_CLK matched to the earliest rdata_q; sign-off slack (0.259/0.112 ns) and clocks passed, electrical failed at rst_n; see route_first_gds.rst"
final_port_nets_kept,c0c3a7f+,final,0.275,0.000,0.126,0,37,813800,"ports' own nets kept from repairs; ECO routed 2089 nets again; sign-off slack, electrical, clocks passed: setup 0.256 ns, hold 0.110 ns; trunk check passed; see route_first_gds.rst"
outline_freeze,76f3710,final,0.419,0.000,0.126,0,0,808669,"outline 4,308 x 2,872 um from 52% of the L core; first try overflowed by 1 track in the south strip, which took the spare 16 um; flow's own slack; see signoff_pass.rst"
signoff_first,c0c3a7f+,signoff,0.261,0.000,0.055,0,0,805969,"whole sign-off of the 4,260 x 2,840 um layout: structure, constrained and record failed; see signoff_first_pass.rst"
signoff_pass,76f3710,signoff,0.367,0.000,0.076,0,0,808669,"whole sign-off with --record: SIGNOFF PASS; own checks 13 of 13; see signoff_pass.rst"
signoff_second,5fd0efb,signoff,0.367,0.000,0.076,0,0,808669,"whole sign-off without --record: 29 passed, record failed on two new bench figures, since recorded with --only bench; see signoff_pass.rst"
mutants_bist_length,99db583,function,,,,,,,"lock, design, bench, coverage and mutants with the BIST length timed in test=mbist: 101 caught; 29 of 30 and 16 of 20; 6 min 6 s at -j 4; see mutants_bist_length.rst"
handoff_views,4bc8cc2,handoff,0.305,0.000,0.116,,,808669,"make handoff on a clean clone after make final: 9 Liberty views, 3 SPEFs, abstract with the L on OVERLAP and no TopMetal2 obstruction, outline DEF; view sessions' own slack; 1 min 53 s; see handoff_views.rst"
peak_power_sram,6dc4bd3,power,,,,,,,"project analysis with each SRAM memory enable at duty 1: peak 35.846 mW (sign-off 26.908), drop 0.318% VSS, current density 0.552 Metal5; BIST read-write elements 205.8 mW, 1.376% VSS; see peak_power_sram.rst"
signoff_closure,4445ee2,signoff,0.367,0.000,0.076,0,0,808669,"whole sign-off with --record on a clean clone and empty build: SIGNOFF PASS, 29 passed; own checks 15 of 15 at the corrected peak power (35.846 mW, 0.318%, 0.552); hand-off built and checked; see signoff_closure.rst"
release_1_0,f5645ec,signoff,0.367,0.000,0.076,0,0,808669,"whole sign-off with --release on a clean clone and empty build: SIGNOFF PASS, 30 passed, record within 2%; own checks 15 of 15; hand-off built and checked; 52 min; see release_1_0.rst"
eco1_tests,b7d2f1d,function,,,,,,,"ECO 1 testbench patch: released RTL 10 of 12 tests pass, bist_containers and bist_containers_idle12 fail with 12 errors each; ECO RTL 12 of 12, lock, design and bench pass, coverage 99.249% lines and 98.077% branches, mutants 29 of 30 and 16 of 20; see eco1_tests.rst"
eco1_record,1566d54,signoff,0.354,0.000,0.076,0,0,809340,"ECO 1 level, whole sign-off with --record (extra DRC rules included) on the ECO stage of the released layout: SIGNOFF PASS, 30 passed; frozen: 29 cells added, 0 removed, 49 nets routed again; wrote the ECO rows of signoff.csv; see eco1_layout.rst"
release_1_1,12bf322,signoff,0.354,0.000,0.076,0,0,809340,"both levels with --release on a clean clone and empty build: release 1.0 level SIGNOFF PASS 30 passed, ECO level SIGNOFF PASS 31 passed, record within 2% at both; own checks 15 of 15 and 13 of 13; hand-off of both levels built and checked; 2 h 0 min; see release_1_1.rst"
power_analysis_1_1,12bf322,power,0.354,0.000,,,,,"analysis of release 1.1's release run, ECO level, test=sustained, typ_1p20V_25C: command 26.94 mW, corrected 35.88 mW; registers 14.60 and clock tree 8.76 mW; 3,215 flops in 441 RTL registers ungated (13.83 mW); five largest causes u_poster, u_ingest*, u_slot_*, u_fb, u_sched recover 9.8 to 13.3 mW by gating; see power_analysis.rst"
lp_bringup,d47af05,final,0.132,0.000,0.119,0,,816765,"power level on release 1.1's RTL (empty power patch), signoff --only slack,electrical,power: 27.014 mW, corrected 35.957 mW (limit 30.5); floorplan as released; one antenna on scan_en repaired in the final stage; see lp_bringup.rst"
lp_buffer_roots,e963b53,signoff,0.324,0.000,0.114,0,,,"power level with the power patch and buffer-rooted trees, signoff --only slack,electrical,power,clocks,sdc: 16.963 mW, corrected 25.824 mW; 4 new clock gates over the placement bound; see power_attempts.rst"
lp_record,a98c6c8,signoff,0.113,0.000,0.127,0,0,816397,"power level, whole sign-off with --record (extra DRC rules included): SIGNOFF PASS, 30 passed; 16.224 mW, corrected 25.083 mW (limit 30.5); own checks 18 of 18; wrote the level's rows of signoff.csv; see power_attempts.rst"
release_1_2,77cf5dc,signoff,0.113,0.000,0.127,0,0,816397,"all three levels with --release on a clean clone and empty build: release 1.0 level SIGNOFF PASS 30 passed, ECO level 31 passed, power level 31 passed, record within 2% at each; own checks 15, 13 and 18 of each; 25.083 mW corrected at the power level; hand-off of the three levels built and checked; 1 h 43 min plus 11 min; see release_1_2.rst"
eco2_tests,e058a78,function,,,,,,,"ECO 2 testbench patch: on release 1.2's RTL 10 of 12 runs pass, bist_containers and bist_containers_idle12 fail on case b with 12 and 10 errors; a local trial in which every BIST abort sets the close flag passes 12 of 12 (not committed); BIST container runs 442 us simulated, twelve runs 16.2 s in Verilator; see eco2_tests.rst"
spare_stage,b99f79c,eco,0.482,0.000,0.135,0,0,834533,"spare stage on release 1.2's routed layout (flow's own timing): 98 clusters, 1,274 spares, 294 tie nets routed, 7,559 fillers removed and 7,548 placed again, farthest spare 41.3 um from its point, 0 antennas; see spare_base.rst"
spare_record,b99f79c,signoff,0.102,0.000,0.127,0,0,834533,"spare base, whole sign-off with --record (extra DRC rules included): SIGNOFF PASS, 30 passed; 16.231 mW; spare flops excepted from the clock-tree comparison; wrote the level's rows of signoff.csv; see spare_base.rst"
eco2_stage,398ba7a,eco,0.482,0.000,0.135,0,0,834533,"ECO 2 stage on the spare base (flow's own timing): 10 spares rewired (NOR2 and inverter in clusters c078, c087, c047, c030, c009), 25 nets routed again, no cell added, removed, moved or resized, 0 antennas; new paths +7.753 ns setup, +0.331 ns hold; see eco2_layout.rst"
eco2_record,4bf606c,signoff,0.102,0.000,0.127,0,0,834533,"ECO 2, partial sign-off with --record (bench, size, placement, routing, slack, constrained, exceptions, power, frozen, goals): all passed; 16.233 mW; cells added, removed, resized and moved 0, nets rerouted 30 of 50; wrote the level's rows of signoff.csv; see eco2_layout.rst"
release_1_3,f6fb717,signoff,0.102,0.000,0.127,0,0,834533,"all five levels with --release on a clean clone and empty build: release 1.0 SIGNOFF PASS 30 passed, ECO 1 31, release 1.2 31, spare base 31, ECO 2 31, record within 2% at each; own checks 15, 13, 18, 22 and 22; ECO 2 25.091 mW corrected, 0 cells added, removed or resized, 30 nets rerouted; hand-off of the five levels built and checked; 2 h 37 min plus 21 min; see release_1_3.rst"
eco2_drc,58636ed,signoff,0.102,0.000,0.127,0,0,834533,"ECO 2, whole sign-off with --record and without --release on release 1.3's layouts of f6fb717 (extra DRC rules included): SIGNOFF PASS, 30 passed; drc 3 of 3 with 862 rules against 590 in the release run, 0 violations, 3569 s; 19 figures equal to the partial record, signoff.csv unchanged; see eco2_drc.rst"
d640_tests_released,c2b0b3f,function,,,,,,,"derivative's bench on release 1.3's RTL: 8 of 12 runs pass; sustained (reset width 1,280, so every 640-pixel line ends short), mixed_periods (18 errors, widths above 640 kept), mbist (2, a BIST of 1,024 addresses still busy at 5,194 cycles) and reset (14, reset width) fail; see the run record Derivative bench"
d640_tests,c2b0b3f,function,,,,,,,"derivative's RTL: 12 of 12 runs; lock, design and bench pass (twelve runs 11.3 s in Verilator); line_cycles 532 against 544; BIST 5,194 and 5,193 cycles, checked to the cycle (March 5,124); without the BIST controller's hunks the three BIST runs fail with BIST_FAIL_MAP 0x7FFF; coverage 99.28% lines and 98.214% branches, mutants 29 of 30 and 16 of 20; see the run record Derivative bench"
d640_fit_study,fc379ab,floorplan,,,,,,834560,"derivative fit study (make d640-fit-study): outline 3,468 x 2,312 um, L core 5,878,905 um2, utilisation 51.30% placed and 52.63% final; release 1.3's strips need 2,081 um across a 1,714 um short arm; chosen strips fit with 7.6 um to spare; four rows in the long arm need 1,269 um of 1,130; see d640_fit_study.rst"
d640_record_first,9a9e05f,signoff,,,,,,830830,"derivative, whole signoff run --record stopped after its timing checks: electrical failed (2.734 ns slew at the inputs of the rebuilt scan_en tree's buffers, sized down to sg13g2_buf_1), every other check reached passed; see d640_layout.rst"
d640_layout,fc379ab,eco,1.293,0.000,0.134,0,0,834560,"derivative layout at 8 threads (make d640-layout): global route overflow 0, 1,144 spares in 88 clusters, farthest 37.3 um from its point; flow's own timing; see d640_layout.rst"
d640_record,fc379ab,signoff,1.195,0.000,0.125,,0,834560,"derivative, whole signoff run --record with the extra DRC rules: SIGNOFF PASS, 29 passed; line_cycles 532, BIST 5,194 cycles, 16.118 mW, drop 0.139%; own checks 23 of 23 (corrected 22.659 mW) and hand-off checked; see d640_signoff.rst"
ci_fc379ab,fc379ab,ci,,,,,,,"make ci through .ci/run on a clean clone, empty HOME, 4 threads, beside the derivative's record run: ci: 20 passed, 0 failed in 1,053 s"
d640_release_preview,9d5cc07,signoff,1.195,0.000,0.125,,0,834560,"derivative, signoff run --release of the recorded layout files (not release 1.4's release run): SIGNOFF PASS, 30 passed, record 21 of 21; extra DRC rules left out at this size; 907 s"
ci_617df81,617df81,ci,,,,,,,"make ci through .ci/run on a clean clone, empty HOME, 4 threads, beside a sign-off run of the derivative: ci: 20 passed, 0 failed in 940 s"
release_1_4,a0cdada,signoff,1.195,0.000,0.125,,0,834560,"release 1.4's release run: make release on a clean clone, empty build folder and HOME: SIGNOFF PASS at all six levels (30, 31, 31, 31, 31 and 30 passed), record passing at each; released levels' final DEFs byte-identical to release 1.3's release run, the derivative's to its recorded run; own checks 15, 13, 18, 22, 22 and 23; hand-off of six levels checked; 12,422 s; figures are the derivative's; see release_1_4.rst"
ci_c16e6ed,c16e6ed,ci,,,,,,,"make ci through .ci/run on a clean clone, empty HOME, 4 threads, machine otherwise idle: ci: 20 passed, 0 failed in 723 s"
line_cycles_min_idle_12,0635ce8+,bench,,,,,,,"signoff run --only bench,goals --record at all six levels with the locked limits that add line_cycles_min_idle_12: 1,024 of at most 1,024 at the five levels of the block, 544 of at most 544 at the derivative; goals group ERROR on the layout figures that a bench run does not measure; see line_cycles_min_idle_12.rst"
signoff_line_goal,0f6b055,signoff,1.195,0.000,0.125,,0,834560,"make release on a clean clone, empty build folder and HOME, with the locked limits that add line_cycles_min_idle_12: SIGNOFF PASS at all six levels (30, 31, 31, 31, 31 and 30 passed), record 22 of 22 at each, every figure equal to runs/signoff.csv; own checks 15, 13, 18, 22, 22 and 23; hand-off of six levels checked; 11,631 s; figures are the derivative's; see signoff_line_goal.rst"
ci_44b6ad9,44b6ad9,ci,,,,,,,"make ci through .ci/run on a clean clone, empty HOME, 4 threads, beside the sign-off run of 0f6b055: ci: 20 passed, 0 failed in 879 s"
ci_b265e1e,b265e1e,ci,,,,,,,"make ci through .ci/run on a clean clone, empty HOME, 4 threads, machine otherwise idle: ci: 20 passed, 0 failed in 760 s"
