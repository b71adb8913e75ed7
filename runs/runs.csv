run,commit,stage,lanes,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
synth-l2,d828328,synthesis,2,80261,,,,,,16825,runs/synth_lanes.rst
synth-l4,d828328,synthesis,4,84589,,,,,,17360,runs/synth_lanes.rst
synth-l8,d828328,synthesis,8,92984,,,,,,18416,runs/synth_lanes.rst
