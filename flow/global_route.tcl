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
# Slew and capacitance are repaired with 20% and 10% in hand: in route-3
# the extracted routing showed 150 slew, capacitance and fanout
# violations that this stage's estimate had passed, led by fan-out nets on
# the select paths whose far pins read up to 0.4 ns once extracted.
repair_design -slew_margin 20 -cap_margin 10
if {$::env(ROUTE_REPAIR) eq "full"} {
  # Setup is repaired 15 ps high: route-3 lost 17.8 ps of setup from this
  # stage's estimate to the extracted routing (-50.8 to -68.6 ps).
  repair_timing -setup -setup_margin 15 -verbose
  repair_hold -hold_margin 15 -max_buffer_percent 5 -verbose
}

# The repaired nets are routed again, and only those.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corners global_route

save_stage global_route
