name,figure,value
gue_lane,bench_cycles,2200
gue_lane,bench_spill_recovery_cycles,240
gue_lane,bench_updates_per_cycle,4
gue_lane,bench_workload_end_ns,5586.6
gue_lane,bench_workload_start_ns,3000.6
gue_lane,cell_area_um2,3570.23
gue_lane,core_area_um2,8695.95
gue_lane,die_area_um2,8902.69
gue_lane,excepted_endpoints,0
gue_lane,exceptions,4
gue_lane,hold_slack_ns,0.00769
gue_lane,period_ns,1.176
gue_lane,power_mw,36.1444
gue_lane,setup_slack_ns,0.037728
gue_lane,synth_cells,16454
gue_lane,timed_endpoints,22026
gue_lane,wire_length_um,181670
gue_lane_eco,bench_cycles,2200
gue_lane_eco,bench_spill_recovery_cycles,240
gue_lane_eco,bench_updates_per_cycle,4
gue_lane_eco,bench_workload_end_ns,5586.6
gue_lane_eco,bench_workload_start_ns,3000.6
gue_lane_eco,cell_area_um2,3570.23
gue_lane_eco,core_area_um2,8695.95
gue_lane_eco,die_area_um2,8902.69
gue_lane_eco,excepted_endpoints,0
gue_lane_eco,exceptions,4
gue_lane_eco,hold_slack_ns,0.008616
gue_lane_eco,period_ns,1.176
gue_lane_eco,power_mw,36.2161
gue_lane_eco,setup_slack_ns,0.008995
gue_lane_eco,synth_cells,16454
gue_lane_eco,timed_endpoints,22026
gue_lane_eco,wire_length_um,181670
gue_top,bench_cycles,2200
gue_top,bench_spill_recovery_cycles,240
gue_top,bench_updates_per_cycle,4
gue_top,bench_workload_end_ns,5586.6
gue_top,bench_workload_start_ns,3000.6
gue_top,cell_area_um2,5443.82
gue_top,core_area_um2,56471.8
gue_top,die_area_um2,56935.4
gue_top,excepted_endpoints,2816
gue_top,exceptions,28
gue_top,hold_slack_ns,0.009884
gue_top,max_delays_ns,1.176
gue_top,period_ns,1.176
gue_top,power_mw,184.544
gue_top,setup_slack_ns,0.046409
gue_top,synth_cells,27224
gue_top,timed_endpoints,30576
gue_top,wire_length_um,422126
gue_top_eco,bench_cycles,2200
gue_top_eco,bench_spill_recovery_cycles,240
gue_top_eco,bench_updates_per_cycle,4
gue_top_eco,bench_workload_end_ns,5586.6
gue_top_eco,bench_workload_start_ns,3000.6
gue_top_eco,cell_area_um2,5447.34
gue_top_eco,core_area_um2,56471.8
gue_top_eco,die_area_um2,56935.4
gue_top_eco,excepted_endpoints,2816
gue_top_eco,exceptions,28
gue_top_eco,hold_slack_ns,0.007146
gue_top_eco,max_delays_ns,1.176
gue_top_eco,period_ns,1.176
gue_top_eco,power_mw,184.998
gue_top_eco,setup_slack_ns,0.032365
gue_top_eco,synth_cells,27224
gue_top_eco,timed_endpoints,30576
gue_top_eco,wire_length_um,421173
