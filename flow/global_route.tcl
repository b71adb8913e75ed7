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
repair_design
if {$::env(ROUTE_REPAIR) eq "full"} {
  repair_timing -setup -setup_margin 0 -verbose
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
