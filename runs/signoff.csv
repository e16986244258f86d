name,figure,value
aardwolf_advb,bench_bist_cycles,10314
aardwolf_advb,bench_bist_from_ns,43881
aardwolf_advb,bench_bist_to_ns,118597
aardwolf_advb,bench_line_cycles,1012
aardwolf_advb,bench_power_from_ns,70858
aardwolf_advb,bench_power_to_ns,219850
aardwolf_advb,cell_area_um2,808669
aardwolf_advb,core_area_um2,1.22047e+07
aardwolf_advb,die_area_um2,1.23726e+07
aardwolf_advb,excepted_endpoints,22704
aardwolf_advb,exceptions,37
aardwolf_advb,hold_slack_ns,0.076206
aardwolf_advb,line_cycles_min_idle_12,1024
aardwolf_advb,max_delays_ns,62.879
aardwolf_advb,period_ns,9.411
aardwolf_advb,power_mw,26.9081
aardwolf_advb,setup_slack_ns,0.367072
aardwolf_advb,synth_cells,30191
aardwolf_advb,timed_endpoints,64686
aardwolf_advb,wire_length_um,5.10679e+06
aardwolf_advb_d640,bench_bist_cycles,5194
aardwolf_advb_d640,bench_bist_from_ns,43881
aardwolf_advb_d640,bench_bist_to_ns,69466
aardwolf_advb_d640,bench_line_cycles,532
aardwolf_advb_d640,bench_power_from_ns,37013
aardwolf_advb_d640,bench_power_to_ns,214617
aardwolf_advb_d640,cell_area_um2,834560
aardwolf_advb_d640,core_area_um2,7.88487e+06
aardwolf_advb_d640,die_area_um2,8.01802e+06
aardwolf_advb_d640,excepted_endpoints,22964
aardwolf_advb_d640,exceptions,37
aardwolf_advb_d640,hold_slack_ns,0.124525
aardwolf_advb_d640,line_cycles_min_idle_12,544
aardwolf_advb_d640,max_delays_ns,62.879
aardwolf_advb_d640,period_ns,9.411
aardwolf_advb_d640,power_mw,16.1184
aardwolf_advb_d640,setup_slack_ns,1.19479
aardwolf_advb_d640,synth_cells,29243
aardwolf_advb_d640,timed_endpoints,64776
aardwolf_advb_d640,wire_length_um,4.80563e+06
aardwolf_advb_eco1,bench_bist_cycles,10314
aardwolf_advb_eco1,bench_bist_from_ns,43881
aardwolf_advb_eco1,bench_bist_to_ns,118597
aardwolf_advb_eco1,bench_line_cycles,1012
aardwolf_advb_eco1,bench_power_from_ns,70858
aardwolf_advb_eco1,bench_power_to_ns,219850
aardwolf_advb_eco1,cell_area_um2,809340
aardwolf_advb_eco1,core_area_um2,1.22047e+07
aardwolf_advb_eco1,die_area_um2,1.23726e+07
aardwolf_advb_eco1,excepted_endpoints,22714
aardwolf_advb_eco1,exceptions,37
aardwolf_advb_eco1,hold_slack_ns,0.076206
aardwolf_advb_eco1,line_cycles_min_idle_12,1024
aardwolf_advb_eco1,max_delays_ns,62.879
aardwolf_advb_eco1,period_ns,9.411
aardwolf_advb_eco1,power_mw,26.9406
aardwolf_advb_eco1,setup_slack_ns,0.354345
aardwolf_advb_eco1,synth_cells,30225
aardwolf_advb_eco1,timed_endpoints,64731
aardwolf_advb_eco1,wire_length_um,5.10917e+06
aardwolf_advb_eco2,bench_bist_cycles,10314
aardwolf_advb_eco2,bench_bist_from_ns,43881
aardwolf_advb_eco2,bench_bist_to_ns,118597
aardwolf_advb_eco2,bench_line_cycles,1012
aardwolf_advb_eco2,bench_power_from_ns,70858
aardwolf_advb_eco2,bench_power_to_ns,219850
aardwolf_advb_eco2,cell_area_um2,834533
aardwolf_advb_eco2,core_area_um2,1.22047e+07
aardwolf_advb_eco2,die_area_um2,1.23726e+07
aardwolf_advb_eco2,excepted_endpoints,23048
aardwolf_advb_eco2,exceptions,37
aardwolf_advb_eco2,hold_slack_ns,0.127499
aardwolf_advb_eco2,line_cycles_min_idle_12,1024
aardwolf_advb_eco2,max_delays_ns,62.879
aardwolf_advb_eco2,period_ns,9.411
aardwolf_advb_eco2,power_mw,16.2326
aardwolf_advb_eco2,setup_slack_ns,0.102007
aardwolf_advb_eco2,synth_cells,29380
aardwolf_advb_eco2,timed_endpoints,65169
aardwolf_advb_eco2,wire_length_um,5.24906e+06
aardwolf_advb_lp,bench_bist_cycles,10314
aardwolf_advb_lp,bench_bist_from_ns,43881
aardwolf_advb_lp,bench_bist_to_ns,118597
aardwolf_advb_lp,bench_line_cycles,1012
aardwolf_advb_lp,bench_power_from_ns,70858
aardwolf_advb_lp,bench_power_to_ns,219850
aardwolf_advb_lp,cell_area_um2,816397
aardwolf_advb_lp,core_area_um2,1.22047e+07
aardwolf_advb_lp,die_area_um2,1.23726e+07
aardwolf_advb_lp,excepted_endpoints,23048
aardwolf_advb_lp,exceptions,37
aardwolf_advb_lp,hold_slack_ns,0.127055
aardwolf_advb_lp,line_cycles_min_idle_12,1024
aardwolf_advb_lp,max_delays_ns,62.879
aardwolf_advb_lp,period_ns,9.411
aardwolf_advb_lp,power_mw,16.2238
aardwolf_advb_lp,setup_slack_ns,0.11285
aardwolf_advb_lp,synth_cells,29264
aardwolf_advb_lp,timed_endpoints,65169
aardwolf_advb_lp,wire_length_um,5.23608e+06
aardwolf_advb_spare,bench_bist_cycles,10314
aardwolf_advb_spare,bench_bist_from_ns,43881
aardwolf_advb_spare,bench_bist_to_ns,118597
aardwolf_advb_spare,bench_line_cycles,1012
aardwolf_advb_spare,bench_power_from_ns,70858
aardwolf_advb_spare,bench_power_to_ns,219850
aardwolf_advb_spare,cell_area_um2,834533
aardwolf_advb_spare,core_area_um2,1.22047e+07
aardwolf_advb_spare,die_area_um2,1.23726e+07
aardwolf_advb_spare,excepted_endpoints,23048
aardwolf_advb_spare,exceptions,37
aardwolf_advb_spare,hold_slack_ns,0.127499
aardwolf_advb_spare,line_cycles_min_idle_12,1024
aardwolf_advb_spare,max_delays_ns,62.879
aardwolf_advb_spare,period_ns,9.411
aardwolf_advb_spare,power_mw,16.2308
aardwolf_advb_spare,setup_slack_ns,0.102007
aardwolf_advb_spare,synth_cells,29264
aardwolf_advb_spare,timed_endpoints,65169
aardwolf_advb_spare,wire_length_um,5.24735e+06
