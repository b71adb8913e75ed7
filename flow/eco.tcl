# Timing ECO on the routed database, with incremental routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_groups.tcl]
read_corner_libraries
set eco_script [file normalize [info script]]

# Extraction in a session of its own
# extract_parasitics rewrites every wire of the database and drops the
# router's patches, so it never runs in the session that routes. This script
# runs again as a child with ECO_EXTRACT set, loads the named stage, writes
# its SPEF and exits.
if {[info exists ::env(ECO_EXTRACT)]} {
  lassign $::env(ECO_EXTRACT) stage spef
  load_stage $stage
  read_built_constraints
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

# Detailed route in a session of its own
# An ECO's detailed route can stop with DRT-1231 (a pin without an access
# point) on a net that the repair did not touch. route-9 restarted the route
# in the same session after each stop: the first restart stopped on another
# SI pin and the third attempt kept 291 markers through 64 iterations. So
# each attempt starts in a child session from the placed database that the
# parent saved, with ECO_ROUTE set to {attempt strip}: strip is a file of net
# names whose wires go as well, or the word all, which takes every signal
# wire and keeps the global-route guides. The child writes the routed
# database and its marker report and exits.
if {[info exists ::env(ECO_ROUTE)]} {
  lassign $::env(ECO_ROUTE) attempt strip
  load_stage eco_placed
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set block [ord::get_db_block]
  set stripped 0
  if {$strip eq "all"} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
      }
    }
  } else {
    set handle [open $strip]
    foreach name [split [read $handle] \n] {
      if {$name eq ""} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco route: no net $name" }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
      }
    }
    close $handle
  }
  puts "eco route: attempt $attempt, $stripped more wires stripped"
  detailed_route -output_drc $flow_dir/reports/eco_drc_$attempt.rpt -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed]} { error "eco route: the design has unrouted nets" }
  write_db $flow_dir/eco_routed.partial.odb
  file rename -force $flow_dir/eco_routed.partial.odb $flow_dir/eco_routed.odb
  exit
}

proc read_extracted {stage} {
  global flow_dir eco_script
  set spef $flow_dir/eco_$stage.spef
  set log $flow_dir/logs/eco_extract_$stage.log
  if {[catch {exec env ECO_EXTRACT=[list $stage $spef] openroad -exit -no_init -threads [ord::thread_count] \
      $eco_script > $log 2>@1}]} {
    error "eco: extraction of $stage failed (log $log)"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Worst setup and hold slack at both corners, in ps
proc worst_slacks {} {
  set_case_analysis 0 [get_ports scan_en]
  set slacks {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      dict set slacks "$corner $check" [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      dict set slacks "$corner $check tns" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $slacks
}

# Master and placement of each cell, and the pins of each signal net
proc layout_snapshot {} {
  set cells {}
  set nets {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [dict get $cells [$inst getName]]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

load_stage route
restrict_cells
read_built_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Load pins over $limit ps of slew at either corner, by name
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  set pins {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {![string match *VIOLATED* $line]} continue
      dict set pins [lindex $line 0] 1
    }
  }
  set_max_transition 320 [current_design]
  return [dict keys $pins]
}
proc pin_named {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  if {$pin eq ""} { error "eco: no pin $name" }
  return $pin
}

# Register clock pins over $limit ps of slew at SS, each moved to another
# leaf net of the same clock gate (or of the ungated tree) whose buffer lies
# within $reach um of the register and whose output arrives within $window
# ps of the register's present leaf buffer's, the nearest such. Returns a
# list of {pin net line}; the pins move when the caller applies it.
proc clock_pin_moves {limit reach window} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # Leaf nets: a buffer drives them and they reach register clock pins
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} continue
    dict lappend leaves [::clock_groups::gate_of_net $net] [list $net $driver]
  }
  set moves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins [$inst getName]/CLK]
    set slew [expr {[get_property $pin slew_max]}]
    if {$slew <= $limit} continue
    set old_driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set old_driver [$other getInst] } }
    if {$old_driver eq ""} continue
    set old_arrival [::clock_groups::output_arrival $old_driver]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance [expr {$reach + 1}]
    foreach leaf [dict get $leaves [::clock_groups::gate_of_net $net]] {
      lassign $leaf candidate driver
      if {$candidate eq $net} continue
      lassign [$driver getLocation] dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
      if {$distance > $reach || $distance >= $best_distance} continue
      if {abs([::clock_groups::output_arrival $driver] - $old_arrival) > $window} continue
      set best $candidate
      set best_distance $distance
    }
    if {$best eq ""} {
      lappend moves [list "" "" [format "%s/CLK: %.1f ps, no leaf within %.0f um and %.0f ps" [$inst getName] $slew $reach $window]]
      continue
    }
    lappend moves [list $iterm $best [format "%s/CLK: %.1f ps on %s, to %s (%.1f um away)" \
      [$inst getName] $slew [$net getName] [$best getName] $best_distance]]
  }
  return $moves
}

# Timing before
read_extracted route
report_corners eco_before
set before [worst_slacks]
# The repair below sizes its own changes on an estimate of each wire, which
# reads global route's long repeater hops short: route-6's six slew misses
# (wire18352/A at 357 ps at SS, the loads of wire17622 50 um from it) were
# the same before and after it. The pins over 290 ps on the extraction are
# taken here and get buffers after the repair. The limit is 320 ps; the
# rest is kept in hand for the routing.
set slew_pins [slew_violators 290]
# Clock pins of registers: the limit is 60 ps at TT. route-7's one miss,
# visibility entry 0's result_q[235], read 90.6 ps at SS and 81.7 ps at TT,
# on a leaf buffer 30 um away that fed one other register; that buffer's
# input came over 20 um of wire and its output arrived 35 to 40 ps after
# its sibling leaves'. The next pins at SS read 70.4 ps and less, and
# passed at TT. Pins over 72 ps at SS are taken here, on the extraction,
# and move after the early gates are delayed; the repairs that follow see
# the new clock.
set clock_moves [clock_pin_moves 72.0 20.0 50.0]
lassign [layout_snapshot] cells_before nets_before

# Repair
# Each step is capped, so a bad input stops the stage short instead of
# filling the rows.
global_route -start_incremental

# Early clock gates
# The routed clock reaches some gated groups well before the mean (in
# route-3 the through-bus stage-one gate's 512 port registers by 50 ps, which
# broke the port skew limit). A group more than 25 ps early gets delay
# buffers ahead of its gate's clock pin, one at a time, until it is within
# 15 ps of the mean or has four.
foreach line [::clock_groups::delay_early_gates 25.0 15.0 4 eco_clock_delay] { puts "eco: $line" }
set clock_lines {}
foreach move $clock_moves {
  lassign $move iterm net line
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  lappend clock_lines $line
  puts "eco: clock pin $line"
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "eco: $electrical electrical violations before repair"
if {$electrical > 0} {
  # New nets have no parasitics here until they are routed (EST-0027), so
  # the repair keeps 10% of slew and capacitance in hand.
  repair_design -max_utilization 75 -slew_margin 10 -cap_margin 10
}

# Hold repair spends setup slack on wires that it only estimates. On
# route-2 three of its buffers on the sampler's select paths cost 25 ps of
# setup once routed, and the new nets still read 25 ps better before
# routing than after. Hold repair keeps 30 ps of setup here, and a second
# setup pass that removes no buffer aims 30 ps high.
repair_timing -setup -setup_margin 0 -max_buffer_percent 1 -max_utilization 75 -verbose
repair_timing -hold -hold_margin 10 -setup_margin 30 -max_buffer_percent 2 -max_utilization 75 -verbose
repair_timing -setup -setup_margin 30 -skip_buffer_removal -max_buffer_percent 1 -max_utilization 75 -verbose

# The faster cells of the second setup pass take hold slack at FF again.
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 2 -max_utilization 75 -verbose
set repaired [worst_slacks]
puts [format "eco: estimated after repair, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [dict get $repaired {slow setup}] [dict get $repaired {slow hold}] [dict get $repaired {fast hold}]]

# Slew at the far end of long wires
# Each pin taken above that still exists gets a BUFx12f halfway between its
# net's driver and the centroid of those pins on the net, one buffer a net.
set slew_lines {}
set by_net {}
foreach name $slew_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  set net [get_nets -of_objects $pin]
  if {$net eq ""} continue
  set net [sta::sta_to_db_net $net]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  dict lappend by_net [$net getName] $name
}
dict for {net_name names} $by_net {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set sum_x 0.0
  set sum_y 0.0
  foreach name $names {
    set box [[sta::sta_to_db_inst [[pin_named $name] instance]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set n [llength $names]
  set mid_x [expr {($x + $sum_x / $n) / 2.0 / $dbu}]
  set mid_y [expr {($y + $sum_y / $n) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap name $names {pin_named $name}] -location [list $mid_x $mid_y] \
    -buffer_name eco_slew -net_name eco_slew_net
  lappend slew_lines [format "%s: %d pins over 290 ps (%s), buffer at (%.1f, %.1f)" $net_name $n [join $names " "] $mid_x $mid_y]
}
foreach line $slew_lines { puts "eco: $line" }

# Legalize the new and resized cells only
# A resized slice register is FIRM and keeps its site, so the cells that it
# now overlaps are left free to move as well.
set grown {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} continue
  set box [$inst getBBox]
  dict lappend grown [$box yMin] [list [$box xMin] [$box xMax]]
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  set box [$inst getBBox]
  set overlapped 0
  if {[dict exists $grown [$box yMin]]} {
    foreach span [dict get $grown [$box yMin]] {
      lassign $span x_min x_max
      if {[$box xMin] < $x_max && [$box xMax] > $x_min} { set overlapped 1 }
    }
  }
  if {$overlapped} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
foreach line [fit_firm_cells] { puts "eco: $line" }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Count the edits
lassign [layout_snapshot] cells_after nets_after
set inserted 0
set resized 0
set removed 0
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr inserted
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    incr resized
  }
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} { incr removed }
}
puts "eco: $inserted cells inserted, $resized resized, $removed removed"

# Wires of the nets whose pins changed or moved
set changed 0
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/eco_congestion.rpt

# Detailed route, in child sessions from the placed database
# DRT-1231 names the pin, and its net is stripped in the next attempt
# together with those of the attempts before. On route-9's repair the first
# attempt stopped on gen_projection[3]'s sum_q[12]/SI; a fresh session with
# that net and the next one (u_config camera 5's value_q[0]/SI) stripped
# routed with no marker in 818 s (trial eco-x). A third stop, or markers
# left, strip every signal wire, which routes from the guides as the route
# stage does.
proc access_failures {log} {
  set block [ord::get_db_block]
  set nets {}
  set handle [open $log]
  foreach line [split [read $handle] \n] {
    if {![string match *DRT-1231* $line]} continue
    foreach word [regexp -all -inline {\S+} $line] {
      set word [string trim $word "().,"]
      set slash [string last / $word]
      if {$slash < 1} continue
      set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] 1 }
    }
  }
  close $handle
  return [dict keys $nets]
}

# The router writes the report even when it is empty; a missing one is a
# failed route, never a clean one.
proc marker_count {report} {
  if {![file exists $report]} { error "eco: no marker report $report" }
  set handle [open $report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $markers
}

write_db $flow_dir/eco_placed.odb
set strip_file $flow_dir/eco_strip.txt
set strip {}
set route_lines {}
file delete $flow_dir/eco_routed.odb
for {set attempt 1} {1} {incr attempt} {
  if {$strip eq "all"} {
    set strip_arg all
    set what "every signal wire stripped"
  } else {
    set handle [open $strip_file w]
    puts -nonewline $handle [join $strip \n]
    close $handle
    set strip_arg $strip_file
    set what "[llength $strip] more nets stripped"
  }
  set route_log $flow_dir/logs/eco_route_$attempt.log
  set start [clock seconds]
  set status [catch {exec env ECO_ROUTE=[list $attempt $strip_arg] openroad -exit -no_init \
    -threads [ord::thread_count] $eco_script > $route_log 2>@1}]
  set seconds [expr {[clock seconds] - $start}]
  if {!$status && [file exists $flow_dir/eco_routed.odb]} {
    set markers [marker_count $flow_dir/reports/eco_drc_$attempt.rpt]
    lappend route_lines "attempt $attempt, $what: routed in $seconds s with $markers markers"
    puts "eco: detailed route [lindex $route_lines end]"
    if {$markers == 0 || $strip eq "all"} break
    file delete $flow_dir/eco_routed.odb
    set strip all
    continue
  }
  set nets [access_failures $route_log]
  lappend route_lines "attempt $attempt, $what: stopped after $seconds s, DRT-1231 on [llength $nets] nets ([join $nets " "])"
  puts "eco: detailed route [lindex $route_lines end]"
  if {$strip eq "all" || ![llength $nets]} { error "eco: detailed route failed (log $route_log)" }
  if {$attempt < 3} {
    lappend strip {*}$nets
  } else {
    set strip all
  }
}
file delete $flow_dir/eco_placed.odb $strip_file
file copy -force $flow_dir/reports/eco_drc_$attempt.rpt $flow_dir/reports/eco_drc.rpt

# Routing and placement checks
if {$markers > 0} { error "eco: $markers router markers left" }
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} { error "eco: $unplaced cells unplaced" }

# Timing after, on the extraction of the routed result
read_extracted eco_routed
report_corners eco
set after [worst_slacks]

report_to eco.txt {
  puts "cells inserted: $inserted"
  puts "cells resized: $resized"
  puts "cells removed: $removed"
  puts "nets routed again: $changed"
  puts "router markers: $markers"
  foreach line $route_lines { puts "detailed route $line" }
  puts "register clock pins over 72 ps at SS, moved where a leaf of the same gate lies within 20 um and 50 ps: [llength $clock_lines]"
  foreach line $clock_lines { puts "  $line" }
  puts "buffers for slew at the far end of long wires: [llength $slew_lines]"
  foreach line $slew_lines { puts "  $line" }
  puts [format "%-22s %10s %10s" "worst slack (ps)" before after]
  foreach key {{slow setup} {slow setup tns} {slow hold} {slow hold tns} {fast setup} {fast hold} {fast hold tns}} {
    puts [format "%-22s %10.1f %10.1f" $key [dict get $before $key] [dict get $after $key]]
  }
  report_design_area
}

# The stage's database is the routed one from the child session; this
# session holds the same cells and nets without the new wires.
file rename -force $flow_dir/eco_routed.odb $flow_dir/eco.odb
