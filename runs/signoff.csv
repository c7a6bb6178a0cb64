name,figure,value
lrb_lane,bench_cycles,1042
lrb_lane,bench_recovery_cycles,5
lrb_lane,bench_replay_uops_per_cycle,8
lrb_lane,cell_area_um2,3529.61
lrb_lane,core_area_um2,7228.3
lrb_lane,die_area_um2,7228.3
lrb_lane,excepted_endpoints,0
lrb_lane,exceptions,4
lrb_lane,hold_slack_ns,0.003009
lrb_lane,period_ns,1.25
lrb_lane,power_mw,3.517
lrb_lane,setup_slack_ns,0.064378
lrb_lane,synth_cells,18934
lrb_lane,timed_endpoints,30720
lrb_lane,wire_length_um,182981
lrb_top,bench_cycles,1042
lrb_top,bench_recovery_cycles,5
lrb_top,bench_replay_uops_per_cycle,8
lrb_top,cell_area_um2,7011.48
lrb_top,core_area_um2,75129.3
lrb_top,die_area_um2,75129.3
lrb_top,excepted_endpoints,3948
lrb_top,exceptions,10
lrb_top,hold_slack_ns,0.007152
lrb_top,max_delays_ns,1.0666
lrb_top,period_ns,1.25
lrb_top,power_mw,34.1389
lrb_top,setup_slack_ns,0.013668
lrb_top,synth_cells,33509
lrb_top,timed_endpoints,37663
lrb_top,wire_length_um,588881
