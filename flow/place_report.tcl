# Cell counts, utilization and channel density of the placed design

source [file join [file dirname [info script]] common.tcl]
load_stage detail_place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc area_of {box} {
  global dbu
  return [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

# Cells by type and flavor
# Synthesis names its cells _N_, so a buffer with any other name was added
# by repair or by the timing-driven placement.
set counts {}
set flavors {}
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [area_of [$inst getBBox]]
  if {[$master isBlock]} {
    dict incr counts macro
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  switch -glob -- $name {
    TAPCELL* { set type tap }
    SDFH* - DFF* { set type flop }
    ICG* { set type "clock gate" }
    BUF* {
      set type [expr {[regexp {^_\d+_$} [$inst getName]] ? "buffer from synthesis" : "buffer from repair"}]
    }
    INV* { set type inverter }
    TIE* { set type tie }
    default { set type logic }
  }
  dict incr counts $type
  if {$type eq "tap"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  regexp {_ASAP7_75t_(\w+)$} $name -> flavor
  dict incr flavors $flavor
}

# Utilization over the core less the macros and their halos
set core [$block getCoreArea]
set core_area [area_of $core]
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [area_of [$row getBBox]]}]
}

# Bank channels: the two gaps of 12 um or more between bank columns
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *gen_bank* [$inst getName]]} continue
  set box [$inst getBBox]
  dict set columns [$box xMin] [list [$box xMax] [$box yMin] [$box yMax]]
}
set edges [lsort -integer [dict keys $columns]]
set channels {}
set y0 [tcl::mathfunc::min {*}[lmap x $edges {lindex [dict get $columns $x] 1}]]
set y1 [tcl::mathfunc::max {*}[lmap x $edges {lindex [dict get $columns $x] 2}]]
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set right [lindex [dict get $columns [lindex $edges $index]] 0]
  set left [lindex $edges [expr {$index + 1}]]
  if {$left - $right >= 12 * $dbu} { lappend channels [list $right $y0 $left $y1] }
}
set channel_lines {}
foreach channel $channels {
  lassign $channel x0 cy0 x1 cy1
  set used 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $cy0 || [$box yMin] >= $cy1} continue
    set overlap [expr {(min([$box xMax], $x1) - max([$box xMin], $x0)) * double(min([$box yMax], $cy1) - max([$box yMin], $cy0))}]
    set used [expr {$used + $overlap / ($dbu * $dbu)}]
    incr count
  }
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $cy0 || [$box yMin] >= $cy1} continue
    set free [expr {$free + (min([$box xMax], $x1) - max([$box xMin], $x0)) * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
  }
  lappend channel_lines [format "channel %.2f to %.2f um: %d cells, %.1f of %.1f um2 of rows, density %.1f%%" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $count $used $free [expr {100 * $used / $free}]]
}

report_to place_report.txt {
  puts "cells (taps aside): $cells"
  foreach type [lsort [dict keys $counts]] {
    puts [format "  %-22s %6d" $type [dict get $counts $type]]
  }
  foreach flavor [lsort [dict keys $flavors]] {
    puts [format "flavor %-5s %6d (%.1f%%)" $flavor [dict get $flavors $flavor] [expr {100.0 * [dict get $flavors $flavor] / $cells}]]
  }
  puts [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
  puts [format "utilization %.1f%% of the core, %.1f%% of the rows" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / $row_area}]]
  foreach line $channel_lines { puts $line }
}
