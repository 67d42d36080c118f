name,figure,value
wfc_lane,bench_cycles,19218
wfc_lane,bench_samples_per_cycle,4
wfc_lane,cell_area_um2,3589.38
wfc_lane,core_area_um2,9423.93
wfc_lane,die_area_um2,9870.19
wfc_lane,excepted_endpoints,12
wfc_lane,exceptions,11
wfc_lane,hold_slack_ns,0.005623
wfc_lane,period_ns,0.941
wfc_lane,power_mw,27.3974
wfc_lane,setup_slack_ns,0.086669
wfc_lane,synth_cells,24100
wfc_lane,timed_endpoints,29743
wfc_lane,wire_length_um,106058
wfc_top,bench_cycles,19218
wfc_top,bench_samples_per_cycle,4
wfc_top,cell_area_um2,4904.61
wfc_top,core_area_um2,92588.8
wfc_top,die_area_um2,95241.7
wfc_top,excepted_endpoints,1118
wfc_top,exceptions,63
wfc_top,hold_slack_ns,0.004453
wfc_top,max_delays_ns,8.941
wfc_top,period_ns,0.941
wfc_top,power_mw,142.201
wfc_top,setup_slack_ns,0.016272
wfc_top,synth_cells,30525
wfc_top,throughput_gsps,4.2508
wfc_top,timed_endpoints,48348
wfc_top,wire_length_um,254969
