# Scan chain ends on the routed database, by measured clock arrival
#
# The first and the last register of each scan chain meet a port (scan_in,
# scan_out), so sign-off holds their clock arrival within 5% of the period
# (44.5 ps) of the mean over all registers, as it does for every other port
# register. Stitching orders each chain by location before the tree exists,
# so a chain can start or end on a register behind a clock gate whose
# group comes late. In route-11 every register of projection 1's horizontal
# and vertical sum gates arrived 73 to 75 ps after the mean at SS once
# routed, although the tree stage had estimated 25 ps; one of them was the
# first register of chain 12 and another the last of chain 11, and port
# skew failed. This stage reads the routed ECO result's extraction and
# exchanges each chain end that lies more than $move_limit from the mean
# at SS or FF for the nearest register of the same chain that lies within
# $end_limit at both, and writes the chains' new order to scan_chains.txt.
#
# A scan link is the path from a register's QN (or scan_in) through the
# buffers, hold buffers and inverters that drive only the next element, to
# the next register's SI (or scan_out). The rewiring keeps every link with
# its cells, and so the number of inversions in each chain. Hold on a link
# depends on its launch and capture registers' arrivals, and each move
# below is taken only where no link gets a launch more than $hold_slack_ps
# earlier, or a capture more than that later, than it had, except the one
# link of a head move that a hold buffer serves.
#
# Last register L, replaced by T at position t (c is the chain):
#   the link c(t) -> c(t+1) now starts at c(t-1), the link c(t-1) -> c(t)
#   at L, and the link from L to scan_out at T; the order becomes
#   ... c(t-1) c(t+1) ... L T.
# First register L = c(0), replaced by H at position h:
#   H's SI goes onto the net that fed c(0)'s, c(h+1)'s onto the net that
#   fed H's, and c(0)'s onto the net that fed c(h+1)'s; the order becomes
#   H c(0) ... c(h-1) c(h+1) ... The link from H into c(0) captures later
#   than it did, so hold buffers go ahead of c(0)'s SI until its hold slack,
#   with the changed nets unrouted, is over $hold_target_ps at SS and FF.
#
# Then the changed nets are routed again, in child sessions of the ECO
# stage's script, and the result is extracted and reported. With no chain
# end over the limit, the database goes on unchanged.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corner_libraries
set eco_script [file join [file dirname [file normalize [info script]]] eco.tcl]
load_stage eco
restrict_cells
read_built_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Limits, in ps: sign-off's port-skew limit is 5% of the clk period
set period 889.0
set port_limit [expr {0.05 * $period}]
set move_limit [expr {0.6 * $port_limit}]
set end_limit [expr {0.45 * $port_limit}]
set hold_slack_ps 2.0
set hold_target_ps 10.0
set search_depth 120
set hold_buffer HB4xp67_ASAP7_75t_R
set most_hold_buffers 4

# Extraction in a session of its own (the ECO stage's extraction mode)
proc read_extracted {stage} {
  global flow_dir eco_script
  set spef $flow_dir/scan_ends_$stage.spef
  set log $flow_dir/logs/scan_ends_extract_$stage.log
  if {[catch {exec env ECO_EXTRACT=[list $stage $spef] openroad -exit -no_init -threads [ord::thread_count] \
      $eco_script > $log 2>@1}]} {
    error "scan_ends: extraction of $stage failed (log $log)"
  }
  foreach corner {slow fast} { read_spef -corner $corner $spef }
  file delete $spef
}

# clk arrival of every register at SS and FF, in ps, by instance name, and
# the means over all registers, as sign-off takes them
proc measure_arrivals {} {
  set arrivals {}
  set sums {slow 0.0 fast 0.0}
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set slow [expr {[dict get $corners slow] * 1e12}]
    set fast [expr {[dict get $corners fast] * 1e12}]
    dict set arrivals [$inst getName] [list $slow $fast]
    dict set sums slow [expr {[dict get $sums slow] + $slow}]
    dict set sums fast [expr {[dict get $sums fast] + $fast}]
    incr count
  }
  if {$count == 0} { error "scan_ends: clk reaches no register" }
  return [list $arrivals [expr {[dict get $sums slow] / $count}] [expr {[dict get $sums fast] / $count}]]
}

proc is_scan_flop {inst} { return [expr {[$inst findITerm SI] ne "NULL"}] }
proc link_cell {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# The link into an SI pin or a scan_out port: {source head cells movable},
# where source is a flop instance or the scan_in port's name, head the
# iterm or bterm on the source's net that starts the link, cells the link's
# cells and movable 1 when each of them drives only the next element.
proc link_into {sink} {
  set head $sink
  set net [$sink getNet]
  set cells {}
  set movable 1
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $head $cells $movable] }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} { error "scan_ends: [$net getName] has no driver" }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} { return [list $inst $head $cells $movable] }
    if {![link_cell $inst]} { error "scan_ends: the scan link into [$net getName] passes [$inst getName]" }
    if {[sinks $net] != 1} { set movable 0 }
    lappend cells $inst
    set head [$inst findITerm A]
    if {$head eq "NULL"} { error "scan_ends: [$inst getName] has no input A" }
    set net [$head getNet]
  }
  error "scan_ends: no source within 32 cells of [$sink getNet]"
}

# Chains as wired: a list of {index flops out_link}, with each flop's link
# into its SI in the dict links
proc trace_chains {} {
  global block links
  set links {}
  set successor {}
  set first {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set link [link_into [$inst findITerm SI]]
    dict set links $inst $link
    set source [lindex $link 0]
    if {[string match scan_in* $source]} {
      dict set first $source $inst
    } else {
      if {[dict exists $successor $source]} { error "scan_ends: [$source getName] feeds two SI pins" }
      dict set successor $source $inst
    }
  }
  set chains {}
  for {set index 0} {1} {incr index} {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL"} break
    if {![dict exists $first "scan_in\[$index\]"]} { error "scan_ends: scan_in\[$index\] reaches no SI pin" }
    set flops {}
    set inst [dict get $first "scan_in\[$index\]"]
    while 1 {
      lappend flops $inst
      if {![dict exists $successor $inst]} break
      set inst [dict get $successor $inst]
    }
    set out_link [link_into $scan_out]
    if {[lindex $out_link 0] ne [lindex $flops end]} {
      error "scan_ends: scan_out\[$index\] is not driven from the chain's last flop [[lindex $flops end] getName]"
    }
    lappend chains [list $index $flops $out_link]
  }
  set total 0
  foreach chain $chains { incr total [llength [lindex $chain 1]] }
  if {$total != [dict size $links]} { error "scan_ends: the chains hold $total of [dict size $links] scan flops" }
  return $chains
}

# Moves the first pin of a link (an iterm or the scan_out bterm) to a net
proc move_head {head net} {
  $head disconnect
  $head connect $net
}

# Pins of each signal net, by name
proc net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Worst hold slack at a pin over SS and FF, in ps
proc hold_slack_at {pin} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -to $pin -path_delay min -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
  }
  if {$worst == 1e9} { error "scan_ends: no hold path ends at [get_full_name $pin]" }
  return $worst
}

# Worst setup slack at SS and hold slack at SS and FF, in ps
proc worst_slacks {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $slow min]] [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
}

# Names of the nets of DRT-1231 pins in a router log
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

# The router writes its marker report even when it is empty, so a missing
# one is a failed route
proc marker_count {report} {
  if {![file exists $report]} { error "scan_ends: no marker report $report" }
  set handle [open $report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $markers
}

proc qn_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { error "scan_ends: [$inst getName] has no QN net" }
  return $net
}

# Synchronizer stages, which keep their place
lassign $synchronizer_stages first_stage second_stage
proc is_synchronizer {inst} {
  global first_stage second_stage
  regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} base
  foreach stage [list $first_stage $second_stage] {
    if {[string range $base end-[string length $stage] end] eq ".$stage"} { return 1 }
  }
  return 0
}

read_extracted eco
report_corners scan_ends_before
lassign [measure_arrivals] arrivals mean_slow mean_fast
set chains [trace_chains]

proc deviation {inst} {
  global arrivals mean_slow mean_fast
  lassign [dict get $arrivals [$inst getName]] slow fast
  return [list [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]]
}
proc off_by {inst} {
  lassign [deviation $inst] slow fast
  return [expr {max(abs($slow), abs($fast))}]
}
# 1 when b arrives no more than the hold allowance before a at both corners
proc not_earlier {b a} {
  global arrivals hold_slack_ps
  lassign [dict get $arrivals [$a getName]] a_slow a_fast
  lassign [dict get $arrivals [$b getName]] b_slow b_fast
  return [expr {$b_slow >= $a_slow - $hold_slack_ps && $b_fast >= $a_fast - $hold_slack_ps}]
}

# Choose the moves on the wiring as it stands, then apply them
set lines {}
set tail_moves {}
set head_moves {}
set moved {}
foreach chain $chains {
  lassign $chain index flops out_link
  set count [llength $flops]
  if {$index == [llength $chains] - 1} continue
  set last [lindex $flops end]
  if {[off_by $last] > $move_limit} {
    set found ""
    for {set t [expr {$count - 2}]} {$t >= max(1, $count - 1 - $search_depth)} {incr t -1} {
      set candidate [lindex $flops $t]
      set before [lindex $flops [expr {$t - 1}]]
      set after [lindex $flops [expr {$t + 1}]]
      if {[off_by $candidate] > $end_limit || [is_synchronizer $candidate]} continue
      if {![lindex [dict get $links $candidate] 3] || ![lindex [dict get $links $after] 3] || ![lindex $out_link 3]} continue
      if {![not_earlier $before $candidate] || ![not_earlier $last $before]} continue
      set found $t
      break
    }
    lassign [deviation $last] slow fast
    if {$found eq ""} {
      lappend lines [format "chain %d last %s: %+.1f ps at SS, %+.1f at FF, no register within %.1f ps in the %d before it" \
        $index [$last getName] $slow $fast $end_limit $search_depth]
    } else {
      set candidate [lindex $flops $found]
      lassign [deviation $candidate] new_slow new_fast
      lappend tail_moves [list $index $found]
      dict set moved $candidate 1
      lappend lines [format "chain %d last %s: %+.1f ps at SS, %+.1f at FF; now %s (position %d of %d): %+.1f, %+.1f" \
        $index [$last getName] $slow $fast [$candidate getName] $found $count $new_slow $new_fast]
    }
  }
  set first [lindex $flops 0]
  if {[off_by $first] > $move_limit} {
    set found ""
    for {set h 1} {$h < min($count - 1, $search_depth + 1)} {incr h} {
      set candidate [lindex $flops $h]
      set after [lindex $flops [expr {$h + 1}]]
      if {[dict exists $moved $candidate] || [dict exists $moved $after]} continue
      if {[off_by $candidate] > $end_limit || [is_synchronizer $candidate]} continue
      if {[llength $tail_moves] && [lindex $tail_moves end 0] == $index && $h + 1 >= [lindex $tail_moves end 1]} continue
      if {![not_earlier $first $candidate] || ![not_earlier $candidate $after]} continue
      set found $h
      break
    }
    lassign [deviation $first] slow fast
    if {$found eq ""} {
      lappend lines [format "chain %d first %s: %+.1f ps at SS, %+.1f at FF, no register within %.1f ps in the %d after it" \
        $index [$first getName] $slow $fast $end_limit $search_depth]
    } else {
      set candidate [lindex $flops $found]
      lassign [deviation $candidate] new_slow new_fast
      lappend head_moves [list $index $found]
      lappend lines [format "chain %d first %s: %+.1f ps at SS, %+.1f at FF; now %s (position %d of %d): %+.1f, %+.1f" \
        $index [$first getName] $slow $fast [$candidate getName] $found $count $new_slow $new_fast]
    }
  }
}
foreach line $lines { puts "scan_ends: $line" }

set new_order {}
foreach chain $chains {
  lassign $chain index flops
  dict set new_order $index $flops
}
set hold_lines {}
set changed 0
set route_lines {}
set slacks_before [worst_slacks]
set moves [expr {[llength $tail_moves] + [llength $head_moves]}]
if {$moves} {
  global_route -start_incremental
  set nets_before [net_pins]
  set cells_before {}
  foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
  foreach move $tail_moves {
    lassign $move index t
    set flops [dict get $new_order $index]
    lassign [lindex $chains $index] - - out_link
    set last [lindex $flops end]
    set candidate [lindex $flops $t]
    set before [lindex $flops [expr {$t - 1}]]
    set after [lindex $flops [expr {$t + 1}]]
    set head_after [lindex [dict get $links $after] 1]
    set head_candidate [lindex [dict get $links $candidate] 1]
    set head_out [lindex $out_link 1]
    move_head $head_after [qn_net $before]
    move_head $head_candidate [qn_net $last]
    move_head $head_out [qn_net $candidate]
    dict set new_order $index [concat [lreplace $flops $t $t] [list $candidate]]
  }
  foreach move $head_moves {
    lassign $move index h
    set flops [dict get $new_order $index]
    set first [lindex $flops 0]
    set candidate [lindex $flops $h]
    set after [lindex $flops [expr {$h + 1}]]
    set si_first [$first findITerm SI]
    set si_candidate [$candidate findITerm SI]
    set si_after [$after findITerm SI]
    set net_first [$si_first getNet]
    set net_candidate [$si_candidate getNet]
    set net_after [$si_after getNet]
    foreach iterm [list $si_first $si_candidate $si_after] { $iterm disconnect }
    $si_candidate connect $net_first
    $si_after connect $net_candidate
    $si_first connect $net_after
    dict set new_order $index [concat [list $candidate] [lreplace $flops $h $h]]
    # Hold buffers ahead of the old first register's SI
    set pin [get_pins [$first getName]/SI]
    set added 0
    while 1 {
      set slack [hold_slack_at $pin]
      if {$slack >= $hold_target_ps || $added >= $most_hold_buffers} break
      lassign [$first getLocation] x y
      incr added
      insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name scan_ends_hold -net_name scan_ends_hold_net
      set pin [get_pins [$first getName]/SI]
    }
    lappend hold_lines [format "chain %d: %d hold buffers ahead of %s/SI, hold slack %.1f ps unrouted" \
      $index $added [$first getName] [hold_slack_at $pin]]
  }
  foreach line $hold_lines { puts "scan_ends: $line" }
}

# Legalize the hold buffers only, route and extract
if {$moves} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect

  dict for {name pins} [net_pins] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  puts "scan_ends: $changed nets to route again"
  global_route -end_incremental -congestion_report_file $flow_dir/reports/scan_ends_congestion.rpt

  # Detailed route in child sessions, as in the ECO stage: a stop on
  # DRT-1231 strips that pin's net too, and a third stop or markers left
  # strip every signal wire.
  write_db $flow_dir/eco_placed.odb
  set strip_file $flow_dir/scan_ends_strip.txt
  set strip {}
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
    set label scan_ends_$attempt
    set route_log $flow_dir/logs/scan_ends_route_$attempt.log
    set start [clock seconds]
    set status [catch {exec env ECO_ROUTE=[list $label $strip_arg] openroad -exit -no_init \
      -threads [ord::thread_count] $eco_script > $route_log 2>@1}]
    set seconds [expr {[clock seconds] - $start}]
    if {!$status && [file exists $flow_dir/eco_routed.odb]} {
      set markers [marker_count $flow_dir/reports/eco_drc_$label.rpt]
      lappend route_lines "attempt $attempt, $what: routed in $seconds s with $markers markers"
      puts "scan_ends: detailed route [lindex $route_lines end]"
      if {$markers == 0 || $strip eq "all"} break
      file delete $flow_dir/eco_routed.odb
      set strip all
      continue
    }
    set nets [access_failures $route_log]
    lappend route_lines "attempt $attempt, $what: stopped after $seconds s, DRT-1231 on [llength $nets] nets ([join $nets " "])"
    puts "scan_ends: detailed route [lindex $route_lines end]"
    if {$strip eq "all" || ![llength $nets]} { error "scan_ends: detailed route failed (log $route_log)" }
    if {$attempt < 3} {
      lappend strip {*}$nets
    } else {
      set strip all
    }
  }
  file delete $flow_dir/eco_placed.odb $strip_file
  if {$markers > 0} { error "scan_ends: $markers router markers left" }
  file rename -force $flow_dir/eco_routed.odb $flow_dir/scan_ends.partial.odb
  read_extracted scan_ends.partial
} else {
  file copy -force $flow_dir/eco.odb $flow_dir/scan_ends.partial.odb
}

# Chain ends and timing after
report_corners scan_ends
set slacks_after [worst_slacks]
lassign [measure_arrivals] arrivals mean_slow mean_fast
set end_lines {}
set worst_end 0.0
dict for {index flops} $new_order {
  foreach {which inst} [list first [lindex $flops 0] last [lindex $flops end]] {
    if {$index == [llength $chains] - 1} continue
    lassign [deviation $inst] slow fast
    set worst_end [expr {max($worst_end, [off_by $inst])}]
    lappend end_lines [format "chain %2d %-5s %+6.1f ps at SS %+6.1f at FF  %s" $index $which $slow $fast [$inst getName]]
  }
}

# The chains' order, for the scan shift check and the integration notes
set handle [open $flow_dir/scan_chains.partial.txt w]
dict for {index flops} $new_order {
  set clock [expr {$index == [llength $chains] - 1 ? "hclk" : "clk"}]
  puts $handle "chain $index $clock [llength $flops]"
  foreach inst $flops { puts $handle "  [$inst getName]" }
}
close $handle

report_to scan_ends.txt {
  puts [format "mean clk arrival over all registers: %.1f ps at SS, %.1f ps at FF" $mean_slow $mean_fast]
  puts [format "chain ends moved when over %.1f ps from the mean, to registers within %.1f ps: %d" $move_limit $end_limit $moves]
  foreach line $lines { puts "  $line" }
  foreach line $hold_lines { puts "  $line" }
  puts "nets routed again: $changed"
  foreach line $route_lines { puts "detailed route $line" }
  puts [format "clk chain ends after: worst %.1f ps from the mean (port-skew limit %.1f ps)" $worst_end $port_limit]
  foreach line $end_lines { puts "  $line" }
  puts [format "%-18s %10s %10s" "worst slack (ps)" before after]
  foreach key {{slow setup} {slow hold} {fast hold}} b $slacks_before a $slacks_after {
    puts [format "%-18s %10.1f %10.1f" $key $b $a]
  }
}
puts [format "scan_ends: %d moves, chain ends within %.1f ps of the mean; setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  $moves $worst_end {*}$slacks_after]

file rename -force $flow_dir/scan_chains.partial.txt $flow_dir/scan_chains.txt
file rename -force $flow_dir/scan_ends.partial.odb $flow_dir/scan_ends.odb
