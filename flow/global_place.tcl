# Global placement

source [file join [file dirname [info script]] common.tcl]
read_libraries SS
load_stage slice_place
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment

# The CI variant leaves out the timing-driven and routability-driven passes.
# At this size they take most of the stage, and no CI check reads slack or
# congestion.
set passes {}
if {$::env(PLACE_VARIANT) eq "full"} { set passes {-timing_driven -routability_driven} }
global_placement -density $place_density -pad_left 1 -pad_right 1 {*}$passes

global_connect

report_to global_place.txt {
  report_design_area
  report_wns
  report_tns
}

save_stage global_place
