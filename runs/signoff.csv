name,figure,value
lrb_lane,bench_cycles,1048
lrb_lane,bench_recovery_cycles,5
lrb_lane,bench_replay_uops_per_cycle,8
lrb_lane,cell_area_um2,3687.54
lrb_lane,core_area_um2,7228.3
lrb_lane,die_area_um2,7228.3
lrb_lane,excepted_endpoints,0
lrb_lane,exceptions,4
lrb_lane,hold_slack_ns,0.012354
lrb_lane,period_ns,1.25
lrb_lane,power_mw,3.31787
lrb_lane,setup_slack_ns,0.094016
lrb_lane,synth_cells,20247
lrb_lane,timed_endpoints,20352
lrb_lane,wire_length_um,197880
