name,figure,value
lrb_lane,bench_cycles,1048
lrb_lane,bench_recovery_cycles,5
lrb_lane,bench_replay_uops_per_cycle,8
lrb_lane,cell_area_um2,3705.4
lrb_lane,core_area_um2,7228.3
lrb_lane,die_area_um2,7228.3
lrb_lane,excepted_endpoints,0
lrb_lane,exceptions,4
lrb_lane,hold_slack_ns,0.001594
lrb_lane,period_ns,1.25
lrb_lane,power_mw,3.2892
lrb_lane,setup_slack_ns,0.085564
lrb_lane,synth_cells,20247
lrb_lane,timed_endpoints,20352
lrb_lane,wire_length_um,200014
