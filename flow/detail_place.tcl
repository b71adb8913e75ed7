# Electrical repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
read_libraries SS
load_stage scan_stitch
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Case analysis holds scan_en and test_mode constant, which hides their nets
# from repair. Released here, their fanout trees get buffered too. The CI
# variant skips repair and only legalizes.
# Port buffers
# Every port that switches gets a buffer of its own beside its pin. Left to
# itself, buffer_ports picks HB3xp67, which the dont-use list then keeps
# repair from resizing.
buffer_ports -buffer_cell $port_buffer

if {$::env(PLACE_VARIANT) eq "full"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
}
detailed_placement
optimize_mirroring
detailed_placement

global_connect

report_to detail_place.txt {
  check_placement -verbose
  report_design_area
  report_wns
  report_tns
}
check_placement

save_stage detail_place
