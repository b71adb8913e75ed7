name,figure,value
pqs,bench_lane_cycles_per_sample,32
pqs,cell_area_um2,13394.9
pqs,core_area_um2,34577.9
pqs,die_area_um2,36397.5
pqs,excepted_endpoints,362
pqs,exceptions,22
pqs,hold_slack_ns,0.000469
pqs,max_delays_ns,13.389
pqs,period_ns,0.889
pqs,power_mw,88.5179
pqs,setup_slack_ns,0.006051
pqs,synth_cells,81129
pqs,timed_endpoints,82373
pqs,wire_length_um,745051
