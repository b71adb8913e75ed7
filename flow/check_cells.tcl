# SLVT share of the standard cells, and utilization

source [file join [file dirname [info script]] common.tcl]
set stage $::env(CHECK_STAGE)
if {![file exists $flow_dir/$stage.odb]} { puts "FAIL check_cells: $flow_dir/$stage.odb is missing"; exit 1 }
load_stage $stage
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}
set slvt_limit 0.28

proc area_of {box} {
  global dbu
  return [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

# Cells by kind and flavor
# Physical-only cells are those whose master has no signal pin (fillers,
# decaps, taps). They are listed and left out of the count. Tie cells have
# a signal pin and are counted like logic.
set physical {fillers 0 decaps 0 taps 0}
set flavors {}
set unknown {}
set ties 0
set cells 0
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin], [$core xMin])}]
    set x1 [expr {min([$box xMax], [$core xMax])}]
    set y0 [expr {max([$box yMin], [$core yMin])}]
    set y1 [expr {min([$box yMax], [$core yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
      set macro_area [expr {$macro_area + ($x1 - $x0) * double($y1 - $y0) / ($dbu * $dbu)}]
    }
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} {
    switch -glob -- $name {
      FILLER* { set kind fillers }
      DECAP* { set kind decaps }
      TAPCELL* { set kind taps }
      default { set kind $name }
    }
    dict incr physical $kind
    set physical_area [expr {$physical_area + [area_of [$inst getBBox]]}]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr unknown $name
    continue
  }
  if {[string match TIE* $name]} { incr ties }
  dict incr flavors $flavor
  incr cells
  set cell_area [expr {$cell_area + [area_of [$inst getBBox]]}]
}

set core_area [area_of $core]
set share [expr {$cells ? [dict get [dict merge {SL 0} $flavors] SL] / double($cells) : 0.0}]
set flavor_text [join [lmap flavor {L R SL} {
  format "%s %d" [dict get {L LVT R RVT SL SLVT} $flavor] [dict get [dict merge [list $flavor 0] $flavors] $flavor]
}] ", "]
set physical_text [join [lmap kind [dict keys $physical] {format "%s %d" $kind [dict get $physical $kind]}] ", "]

puts "cells counted: $cells ($flavor_text), tie cells among them: $ties"
puts "physical only, not counted: $physical_text"
puts [format "utilization: %.1f%% (cells %.1f um2 and macros %.1f um2 over the core %.1f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts [format "utilization outside the macros: %.1f%% (cells over %.1f um2 of core less macros); with the physical-only cells' %.1f um2: %.1f%%" \
  [expr {100 * $cell_area / ($core_area - $macro_area)}] [expr {$core_area - $macro_area}] $physical_area \
  [expr {100 * ($cell_area + $physical_area) / ($core_area - $macro_area)}]]

set summary [format "%s, SLVT %.2f%% of %d cells (limit %.0f%%)" $stage [expr {100 * $share}] $cells [expr {100 * $slvt_limit}]]
if {[dict size $unknown]} {
  puts "FAIL check_cells: $summary; no flavor in the names of [join [dict keys $unknown] {, }]"
  exit 1
}
if {$cells == 0} { puts "FAIL check_cells: $stage has no standard cells"; exit 1 }
if {$share > $slvt_limit} { puts "FAIL check_cells: $summary"; exit 1 }
puts "PASS check_cells: $summary"
