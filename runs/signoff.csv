name,figure,value
srd,bench_lanes,3
srd,bench_pass_cycles,12413
srd,cell_area_um2,12398.6
srd,core_area_um2,53143.1
srd,die_area_um2,55210.8
srd,excepted_endpoints,8356
srd,exceptions,14
srd,hold_slack_ns,0.00673
srd,max_delays_ns,5.909
srd,pass_cycle_margin,75
srd,period_ns,0.909
srd,power_mw,68.6456
srd,setup_slack_ns,0.012676
srd,synth_cells,86496
srd,timed_endpoints,54772
srd,wire_length_um,672713
