# Timing at the slow corner on the placed design, one mode a session

source [file join [file dirname [info script]] common.tcl]
set mode $::env(TIMING_MODE)
read_libraries SS
load_stage detail_place
read_sdc constraints/pqs_$mode.sdc
source $platform_dir/setRC.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

report_to timing_$mode.txt {
  puts "mode $mode, corner SS, placement parasitics, ideal clocks"
  report_wns
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  check_setup -verbose
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -digits 1
}
