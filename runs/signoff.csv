name,figure,value
srd,bench_lanes,3
srd,bench_pass_cycles,12413
srd,cell_area_um2,12554.8
srd,core_area_um2,53300.6
srd,die_area_um2,55371.5
srd,excepted_endpoints,8608
srd,exceptions,14
srd,hold_slack_ns,0.004567
srd,max_delays_ns,5.909
srd,pass_cycle_margin,75
srd,period_ns,0.909
srd,power_mw,68.8309
srd,setup_slack_ns,0.015
srd,synth_cells,87426
srd,timed_endpoints,55276
srd,wire_length_um,681805
