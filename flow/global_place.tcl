# Global placement

source [file join [file dirname [info script]] common.tcl]
read_libraries SS
load_stage slice_place
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

global_connect

report_to global_place.txt {
  report_design_area
  report_wns
  report_tns
}

save_stage global_place
