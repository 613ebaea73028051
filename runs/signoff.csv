name,figure,value
srd,bench_lanes,3
srd,bench_pass_cycles,12413
srd,cell_area_um2,12466.1
srd,core_area_um2,53143.1
srd,die_area_um2,55210.8
srd,excepted_endpoints,8356
srd,exceptions,14
srd,hold_slack_ns,0.007265
srd,max_delays_ns,5.909
srd,pass_cycle_margin,75
srd,period_ns,0.909
srd,power_mw,68.5512
srd,setup_slack_ns,0.020588
srd,synth_cells,86561
srd,timed_endpoints,54772
srd,wire_length_um,672701
srd4,bench_lanes,4
srd4,bench_pass_cycles,9321
srd4,cell_area_um2,15579.2
srd4,core_area_um2,59795.1
srd4,die_area_um2,61987.3
srd4,excepted_endpoints,10316
srd4,exceptions,14
srd4,hold_slack_ns,0.006926
srd4,max_delays_ns,5.909
srd4,pass_cycle_margin,95
srd4,period_ns,0.909
srd4,power_mw,71.8787
srd4,setup_slack_ns,0.017933
srd4,synth_cells,109211
srd4,timed_endpoints,67313
srd4,wire_length_um,835161
