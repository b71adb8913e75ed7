# Global route of the placed design

source [file join [file dirname [info script]] common.tcl]
read_libraries SS
load_stage detail_place
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -verbose -allow_congestion -congestion_report_file $flow_dir/reports/congestion.rpt

save_stage global_route
