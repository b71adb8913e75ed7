# Timing at the slow corner on the placed design, one mode a session

source [file join [file dirname [info script]] common.tcl]
set mode $::env(TIMING_MODE)
read_libraries SS
load_stage detail_place
read_sdc constraints/pqs_$mode.sdc
source $platform_dir/setRC.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Failing endpoints by the units at the two ends of their worst path
set pairs {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set ends {}
  foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
    regsub {[.\[/].*$} [string trimleft [get_full_name $point] \\] {} unit
    lappend ends $unit
  }
  set key [join $ends " to "]
  set slack [get_property $path slack]
  if {![dict exists $pairs $key]} { dict set pairs $key [list 0 $slack] }
  lassign [dict get $pairs $key] count worst
  dict set pairs $key [list [incr count] [expr {min($worst, $slack)}]]
}

report_to timing_$mode.txt {
  puts "mode $mode, corner SS, placement parasitics, ideal clocks"
  report_wns
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  puts "failing setup endpoints by start and end unit:"
  foreach key [lsort [dict keys $pairs]] {
    lassign [dict get $pairs $key] count worst
    puts [format "  %6d  worst %8.1f  %s" $count $worst $key]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  check_setup -verbose
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -digits 1
}
