# Congestion and track use over the bank block after global route

source [file join [file dirname [info script]] common.tcl]
load_stage global_route

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Bank block outline
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *gen_bank* [$inst getName]]} continue
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}

# Wires over the bank block
# For each gcell column inside the block, count the nets whose M6 guides
# cross it within the block's height, against the M6 tracks there. The
# router's gcell usage also counts blockages and the layer adjustment, so
# the guides give the plainer figure.
set grid [$block getGCellGrid]
set die [$block getDieArea]
set grid_x [concat [$grid getGridX] [$die xMax]]
set cuts {}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  set centre [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]
  if {$centre > $x0 && $centre < $x1} { lappend cuts $centre }
}
# A through-bus net reaches a stage flop directly or through one inverter or
# buffer, since SDFH has only QN.
proc through_bus_net {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match {u_through_bus.*} [string map {\\ {}} [$inst getName]]]} { return 1 }
    if {$depth == 0 || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && $other_net ne $net && ![$other_net isSpecial] && [through_bus_net $other_net 0]} { return 1 }
    }
  }
  return 0
}
set m6 [[ord::get_db_tech] findLayer M6]
set crossings [lrepeat [llength $cuts] 0]
set bus_crossings [lrepeat [llength $cuts] 0]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set crossed [lrepeat [llength $cuts] 0]
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m6} continue
    set box [$guide getBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set index 0
    foreach cut $cuts {
      if {[$box xMin] <= $cut && [$box xMax] >= $cut} { lset crossed $index 1 }
      incr index
    }
  }
  set through [through_bus_net $net 1]
  for {set index 0} {$index < [llength $cuts]} {incr index} {
    if {![lindex $crossed $index]} continue
    lset crossings $index [expr {[lindex $crossings $index] + 1}]
    if {$through} { lset bus_crossings $index [expr {[lindex $bus_crossings $index] + 1}] }
  }
}
set tracks 0
set track_grid [$block findTrackGrid $m6]
foreach y [$track_grid getGridY] {
  if {$y > $y0 && $y < $y1} { incr tracks }
}
set worst [tcl::mathfunc::max {*}$crossings]
set lines [list [format "M6 over the bank block: %d tracks, %d to %d nets cross a gcell column (%.0f%% at most), %d to %d of them through-bus nets" \
  $tracks [tcl::mathfunc::min {*}$crossings] $worst [expr {100.0 * $worst / $tracks}] \
  [tcl::mathfunc::min {*}$bus_crossings] [tcl::mathfunc::max {*}$bus_crossings]]]

# Overflow by layer, over the whole die and over the block
set grid_y [concat [$grid getGridY] [$die yMax]]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set overflow 0
  set over_block 0
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set cx [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
      if {$excess <= 0} continue
      set overflow [expr {$overflow + $excess}]
      set cy [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2}]
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} { set over_block [expr {$over_block + $excess}] }
    }
  }
  lappend lines [format "%s overflow: %.0f over the die, %.0f over the bank block" $layer_name $overflow $over_block]
}

report_to global_route.txt {
  puts [format "bank block %.2f %.2f to %.2f %.2f um" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  foreach line $lines { puts $line }
}
foreach line $lines { puts "global_route: $line" }

