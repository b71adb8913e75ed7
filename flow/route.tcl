# Detailed route

source [file join [file dirname [info script]] common.tcl]
load_stage global_route

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Antennas
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so
# there is nothing to repair. The check still runs, and a violation stops the
# stage.
set antenna_violations [check_antennas -report_file $flow_dir/reports/route_antennas.txt]
if {$antenna_violations > 0} { error "route: $antenna_violations antenna violations" }

if {![design_is_routed]} { error "route: the design has unrouted nets" }

# Router markers left after the last iteration
# The router writes the report even when it is empty, so a missing one
# stops the stage.
if {![file exists $flow_dir/reports/route_drc.rpt]} { error "route: no marker report" }
set report [open $flow_dir/reports/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
report_to route.txt {
  puts "router markers: $markers"
  puts "antenna violations: $antenna_violations"
  report_design_area
}
puts "route: $markers router markers, $antenna_violations antenna violations"

save_stage route
