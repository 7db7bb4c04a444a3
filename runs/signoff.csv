name,figure,value
rename_retire,bench_rename_uops_per_cycle,8
rename_retire,bench_retire_uops_per_cycle,8
rename_retire,bench_walk_rows_per_cycle,1
rename_retire,cell_area_um2,12262.9
rename_retire,core_area_um2,23619.6
rename_retire,die_area_um2,25003
rename_retire,excepted_endpoints,272
rename_retire,exceptions,10
rename_retire,hold_slack_ns,0.008407
rename_retire,max_delays_ns,0.8333
rename_retire,period_ns,0.8333
rename_retire,power_mw,69.6543
rename_retire,setup_slack_ns,0.040638
rename_retire,synth_cells,78460
rename_retire,timed_endpoints,49254
rename_retire,wire_length_um,907172
rename_retire_1300,bench_rename_uops_per_cycle,8
rename_retire_1300,bench_retire_uops_per_cycle,8
rename_retire_1300,bench_walk_rows_per_cycle,1
rename_retire_1300,cell_area_um2,12363.7
rename_retire_1300,core_area_um2,23619.6
rename_retire_1300,die_area_um2,25003
rename_retire_1300,excepted_endpoints,35691
rename_retire_1300,exceptions,11
rename_retire_1300,hold_slack_ns,0.006134
rename_retire_1300,max_delays_ns,10.7692
rename_retire_1300,period_ns,0.7692
rename_retire_1300,power_mw,75.3276
rename_retire_1300,setup_slack_ns,0.031289
rename_retire_1300,synth_cells,78679
rename_retire_1300,timed_endpoints,61099
rename_retire_1300,wire_length_um,886538
rename_retire_eco,bench_rename_uops_per_cycle,8
rename_retire_eco,bench_retire_uops_per_cycle,8
rename_retire_eco,bench_walk_rows_per_cycle,1
rename_retire_eco,cell_area_um2,12264.7
rename_retire_eco,core_area_um2,23619.6
rename_retire_eco,die_area_um2,25003
rename_retire_eco,excepted_endpoints,276
rename_retire_eco,exceptions,10
rename_retire_eco,hold_slack_ns,0.006738
rename_retire_eco,max_delays_ns,0.8333
rename_retire_eco,period_ns,0.8333
rename_retire_eco,power_mw,69.6644
rename_retire_eco,setup_slack_ns,0.041022
rename_retire_eco,synth_cells,78475
rename_retire_eco,timed_endpoints,49266
rename_retire_eco,wire_length_um,907488
