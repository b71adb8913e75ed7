name,figure,value
pqs,bench_lane_cycles_per_sample,32
pqs,cell_area_um2,12675.6
pqs,core_area_um2,32805
pqs,die_area_um2,34577.9
pqs,excepted_endpoints,362
pqs,exceptions,22
pqs,hold_slack_ns,0.000727
pqs,max_delays_ns,13.389
pqs,period_ns,0.889
pqs,power_mw,89.1691
pqs,setup_slack_ns,0.001221
pqs,synth_cells,74043
pqs,timed_endpoints,78287
pqs,wire_length_um,812891
