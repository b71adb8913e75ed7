# Last setup misses by threshold-voltage swaps on the routed database
#
# The ECO stage repairs on estimates for the nets that it changes, and its
# result, once routed and extracted, can still miss setup by a few ps
# (trial ecoslew on route-6's routing ended at -5.4 ps on slab_refill_ready).
# A cell of the same size and a faster threshold voltage (R to L to SL) has
# the same footprint, site and pins in this kit, so the swap needs neither
# legalization nor routing, and the extraction stays valid. Cells on the
# violating paths at SS are swapped one at a time: a swap stays if the
# total negative slack at SS goes down, the worst slack gets no worse, and
# hold at SS and FF stays at or above the lower of 5 ps and what it was.
# Clock tree cells and clock gates are left alone. With no setup miss the
# database goes on unchanged. The swaps aim 1 ps over zero.
#
# Hold misses left by the ECO are treated the same way in the other
# direction (SL to L to R) on the cells of the violating paths, the capture
# register excepted: a swap stays if the total negative hold slack goes
# down, the worst hold slack gets no worse, and setup at SS stays at or
# above the lower of 1 ps and what it was (route-11's ECO left -1.3 ps of
# hold at FF on two scan-in pins).

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corner_libraries
load_stage scan_ends
restrict_cells
read_built_constraints
set block [ord::get_db_block]

# Extraction of the scan-end stage's database in a session of its own
# (eco.tcl's extraction mode)
set spef $flow_dir/eco_vt.spef
set log $flow_dir/logs/eco_vt_extract.log
if {[catch {exec env ECO_EXTRACT=[list scan_ends $spef] openroad -exit -no_init -threads [ord::thread_count] \
    [file join [file dirname [info script]] eco.tcl] > $log 2>@1}]} {
  error "eco_vt: extraction of scan_ends failed (log $log)"
}
foreach corner {slow fast} { read_spef -corner $corner $spef }
file delete $spef

# Functional view: scan_en held at 0, as in the corner reports
set_case_analysis 0 [get_ports scan_en]
proc figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [list \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast max]]]
}

# The next faster flavour of a cell, or "" (SL is the fastest)
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour]} { return "" }
  set next [expr {$flavour eq "R" ? "L" : "SL"}]
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$master eq "NULL"} { return "" }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} { return "" }
  return $master
}

# The next slower flavour of a cell, or "" (R is the slowest)
proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} { return "" }
  set next [expr {$flavour eq "SL" ? "L" : "R"}]
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$master eq "NULL"} { return "" }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} { return "" }
  return $master
}

proc hold_figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [list \
    [expr {min([sta::time_sta_ui [sta::worst_slack_scene $slow min]], [sta::time_sta_ui [sta::worst_slack_scene $fast min]])}] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow min]] + [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]}] \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
}

proc clock_cell {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  return [expr {[string match ICG* $master] || [string match clkbuf* $name] || [string match clkload* $name]
    || [string match delaybuf* $name] || [string match *clock_delay* $name]}]
}

lassign [figures] wns tns hold_slow hold_fast setup_fast
set start [list $wns $tns $hold_slow $hold_fast $setup_fast]
puts [format "eco_vt: before, setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps at SS and %.1f ps at FF" \
  $wns $tns $hold_slow $hold_fast]
set floor_slow [expr {min($hold_slow, 5.0)}]
set floor_fast [expr {min($hold_fast, 5.0)}]
# The swaps aim 1 ps over, for what sign-off's own timing may differ by.
set target 1.0
set swaps {}
set swapped {}
set tried {}
set rounds 0
while {$wns < $target && $rounds < 20} {
  incr rounds
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
      -group_path_count 200 -endpoint_path_count 3 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} continue
      if {[dict exists $tried [$inst getName]] || [clock_cell $inst]} continue
      if {[faster_master $inst] eq ""} continue
      dict set tried [$inst getName] 1
      lappend candidates $inst
    }
  }
  if {![llength $candidates]} break
  foreach inst $candidates {
    set old [$inst getMaster]
    $inst swapMaster [faster_master $inst]
    lassign [figures] new_wns new_tns new_hold_slow new_hold_fast new_setup_fast
    if {$new_tns > $tns && $new_wns >= $wns && $new_hold_slow >= $floor_slow && $new_hold_fast >= $floor_fast} {
      lappend swaps [format "%s %s to %s: setup %.1f to %.1f ps" [$inst getName] [$old getName] \
        [[$inst getMaster] getName] $wns $new_wns]
      dict set swapped [$inst getName] 1
      lassign [list $new_wns $new_tns $new_hold_slow $new_hold_fast $new_setup_fast] wns tns hold_slow hold_fast setup_fast
      if {$wns >= $target} break
    } else {
      $inst swapMaster $old
    }
  }
}
lassign [figures] wns tns hold_slow hold_fast setup_fast
puts [format "eco_vt: after %d swaps in %d rounds, setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [llength $swaps] $rounds $wns $tns $hold_slow $hold_fast]

# Hold misses by slower flavours
lassign [hold_figures] hold_wns hold_tns setup_wns
set setup_floor [expr {min($setup_wns, $target)}]
set hold_swaps {}
set hold_tried {}
set hold_rounds 0
while {$hold_wns < $target && $hold_rounds < 10} {
  incr hold_rounds
  set candidates {}
  foreach scene {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -sort_by_slack \
        -group_path_count 50 -endpoint_path_count 3 -slack_max $target] {
      set endpoint [sta::sta_to_db_inst [[$path_end pin] instance]]
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq "" || $inst eq $endpoint} continue
        if {[dict exists $hold_tried [$inst getName]] || [dict exists $swapped [$inst getName]]} continue
        if {[clock_cell $inst] || [slower_master $inst] eq ""} continue
        dict set hold_tried [$inst getName] 1
        lappend candidates $inst
      }
    }
  }
  if {![llength $candidates]} break
  foreach inst $candidates {
    set old [$inst getMaster]
    $inst swapMaster [slower_master $inst]
    lassign [hold_figures] new_hold_wns new_hold_tns new_setup_wns
    if {$new_hold_tns > $hold_tns && $new_hold_wns >= $hold_wns && $new_setup_wns >= $setup_floor} {
      lappend hold_swaps [format "%s %s to %s: hold %.1f to %.1f ps" [$inst getName] [$old getName] \
        [[$inst getMaster] getName] $hold_wns $new_hold_wns]
      lassign [list $new_hold_wns $new_hold_tns $new_setup_wns] hold_wns hold_tns setup_wns
      if {$hold_wns >= $target} break
    } else {
      $inst swapMaster $old
    }
  }
}
lassign [figures] wns tns hold_slow hold_fast setup_fast
puts [format "eco_vt: after %d hold swaps in %d rounds, setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [llength $hold_swaps] $hold_rounds $wns $tns $hold_slow $hold_fast]
unset_case_analysis [get_ports scan_en]
report_corners eco_vt

report_to eco_vt.txt {
  puts [format "%-22s %10s %10s" "worst slack (ps)" before after]
  foreach key {{slow setup} {slow setup tns} {slow hold} {fast hold} {fast setup}} before $start \
      after [list $wns $tns $hold_slow $hold_fast $setup_fast] {
    puts [format "%-22s %10.1f %10.1f" $key $before $after]
  }
  puts "threshold-voltage swaps for setup: [llength $swaps]"
  foreach line $swaps { puts "  $line" }
  puts "threshold-voltage swaps for hold: [llength $hold_swaps]"
  foreach line $hold_swaps { puts "  $line" }
}

save_stage eco_vt
