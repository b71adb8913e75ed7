# Global route and timing repair on its parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corner_libraries
load_stage cts
read_built_constraints
restrict_cells

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
pin_access
global_route -verbose -allow_congestion -congestion_report_file $flow_dir/reports/congestion.rpt

estimate_parasitics -global_routing
report_corners global_route_before_repair

# Repair on global-route parasitics
# The routed clock moves the registers' arrivals by tens of ps from the
# placement estimate, so hold is repaired again here. Its last endpoints
# take a minute for a few ps each, so the buffers it may add are capped at
# 5% of the cells and what is left shows in the report. The quick variant
# fixes only slew, capacitance and wire length.
# The repairs run without margins. With 20% slew, 10% capacitance and 15 ps
# of setup in hand (route-4) they inserted 961 buffers where 529 served, and
# the legalization and rerouting after them left setup at -115.6 ps and FF
# hold at -44.1 ps, against -45.8 ps and a pass without (runs/route_4.rst).
# Slew alone keeps 25% in hand: the through-bus hop nets across the bank
# read 256 ps here and over 320 ps once extracted in route-5, and on a
# global route of route-5's design this margin cleared all 158 slew
# violations with setup no worse and hold unchanged (runs/route_6.rst).
repair_design -slew_margin 25
if {$::env(ROUTE_REPAIR) eq "full"} {
  repair_timing -setup -setup_margin 0 -verbose
  repair_hold -hold_margin 15 -max_buffer_percent 5 -verbose
}

# The repaired nets are routed again, and only those.
global_route -start_incremental
foreach line [fit_firm_cells] { puts "global_route: $line" }
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing

# Second round
# The repair estimates the nets that it changes until they are routed: in
# route-5 it ended at -15.0 ps by its own estimate and stood at -45.8 ps
# once those nets were routed again. Repaired once more after a global
# route of its own, route-5's design went from -79.4 ps to -6.0 ps with the
# changed nets routed again (runs/route_6.rst, trial round2).
if {$::env(ROUTE_REPAIR) eq "full"} {
  report_corners global_route_first
  repair_timing -setup -setup_margin 0 -verbose
  repair_hold -hold_margin 15 -max_buffer_percent 5 -verbose
  global_route -start_incremental
  foreach line [fit_firm_cells] { puts "global_route: $line" }
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair2.rpt
  estimate_parasitics -global_routing
}
check_placement -verbose
global_connect

report_corners global_route

save_stage global_route
