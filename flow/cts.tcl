# Clock trees, SRAM clocks and timing repair at both corners

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_groups.tcl]
read_corner_libraries
load_stage detail_place
read_constraints
set_clock_wire_rc
restrict_cells

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Far register groups
# A gate whose registers sit in groups far apart gets a copy for each far
# group (clock_groups.tcl), before the gates move to their registers. A
# single register counts as a group: in route-9 the pager's
# walk_cameras_q[221] stood 119 um from the other 159 registers of its gate
# and projection 4's u0[14] 105 um from its 14, the tree hung each on a leaf
# buffer 86 and 76 um away, and their clock pins read 248 and 160 ps at SS,
# with no leaf of the same gate within the ECO's 20 um.
set split_lines [::clock_groups::split_far_groups 15.0 45.0 1 _far]
foreach line $split_lines { puts "cts: $line" }

# Clock gates at their registers
# A gate left beside its enable logic sends the gated clock back across the
# block to the root of its subtree (the sampler's walk gate sat 20 um from
# both ends in route-2). Each gate moves to the centroid of its registers,
# and ICGx1 goes up to ICGx2, before the tree is built.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$sinks == 0} { error "cts: clock gate [$inst getName] drives nothing" }
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} { $inst swapMaster $gate_master }
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  $inst setPlacementStatus PLACED
  incr moved_gates
}
detailed_placement
puts "cts: $moved_gates clock gates moved to their registers"

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the flops that talk to them. The pins are disconnected here and
# hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
    error "cts: [$inst getName] is not clocked from clk"
  }
  $pin disconnect
  lappend sram_clock_pins $pin
}

# Tree
# -apply_ndr none: with the stock rule on the root nets, repair_timing after
# the tree can stop with ODB-0445. -no_obstruction_aware: with obstruction
# awareness the builder pushed the branch for the refill registers under the
# bank block down to y = 60 um, 63 um from its leaves, and those port
# registers came 53 ps after the median (runs/cts_trials.rst).
set root_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
repair_clock_inverters
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_obstruction_aware

# Without obstruction awareness the builder drops some of its buffers inside
# the SRAMs. Legalize them now, so that the SRAM hookup and the repair see
# where they will stay.
detailed_placement

# Leaf nets of the ungated clk tree
# A leaf net is driven by a tree buffer and reaches flop clock pins directly.
# The walk stops at the clock gates, since an SRAM must not be gated.
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* $name]} {
      incr flops
    } elseif {[string match BUF* $name]} {
      # Dummy loads from the tree builder drive nothing.
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    }
  }
  if {$flops > 0 && $driver ne ""} { lappend leaves [list $net $driver] }
}
if {![llength $leaves]} { error "cts: the clk tree has no ungated leaf net" }

# SRAM clocks on the register tree
# Each pin joins the leaf net with the earliest clock among those whose
# buffer lies within 30 um, one SRAM a net. An early SRAM clock gives the
# bank read more time and its inputs more hold, while the short paths into
# the SRAM have setup to spare.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set reach [expr {30 * $dbu}]
set taken {}
set sram_lines {}
foreach pin $sram_clock_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  foreach leaf $leaves {
    lassign $leaf net driver
    if {[dict exists $taken [$net getName]]} continue
    lassign [$driver getLocation] dx dy
    lappend candidates [list [expr {abs($dx - $x) + abs($dy - $y)}] $net $driver]
  }
  if {![llength $candidates]} { error "cts: no free leaf net for [[$pin getInst] getName]" }
  set candidates [lsort -integer -index 0 $candidates]
  set best [lindex $candidates 0]
  set best_arrival ""
  foreach candidate $candidates {
    lassign $candidate distance net driver
    if {$distance > $reach && $best_arrival ne ""} break
    set output [get_pins -of_objects [get_cells [$driver getName]] -filter "direction==output"]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise] clk slow]
    if {$best_arrival eq "" || $arrival < $best_arrival} {
      set best $candidate
      set best_arrival $arrival
    }
  }
  lassign $best distance net driver
  $pin connect $net
  dict set taken [$net getName] 1
  lappend sram_lines [format "%s on %s (%s, %.1f um away, %.1f ps at its output at SS)" \
    [[$pin getInst] getName] [$net getName] [$driver getName] [expr {$distance / double($dbu)}] \
    [expr {$best_arrival * 1e12}]]
}
foreach line $sram_lines { puts "cts: $line" }

# Early clock gates
# The builder balances each gate from its own estimate of the gate's
# subtree, and some gated groups come out well before the mean: route-3's
# through-bus stage one stood 40 ps early here and 50 ps early once routed,
# which put its 512 port registers over the port skew limit. A group more
# than 20 ps early gets BUFx2 delay cells ahead of its gate's clock pin, one
# at a time, until it is within 8 ps of the mean or has four, so that the
# repairs below already see the delayed launch.
estimate_parasitics -placement
set gate_lines [::clock_groups::delay_early_gates 20.0 8.0 4 cts_clock_delay {estimate_parasitics -placement}]
foreach line $gate_lines { puts "cts: $line" }
# A group more than 20 ps late takes its clock from further up the tree,
# from a buffer within 40 um of its gate. With 30 um, on route-6's
# placement, entries 4 and 6's far copies found no tap (the nearest was
# 37 um away) and were the latest registers at global route, 48 ps after
# the median.
set advance_lines [::clock_groups::advance_late_gates 20.0 40.0 {estimate_parasitics -placement}]
foreach line $advance_lines { puts "cts: $line" }

# Constraints with the built tree
read_built_constraints
estimate_parasitics -placement
report_corners cts_before_repair

# Timing repair
# Hold gets 15 ps of margin at both corners. The fakeram inputs need 50 ps of
# hold, and the routed clock and extracted wires move both ends of each path.
repair_timing -setup -setup_margin 0 -verbose
repair_hold -hold_margin 15 -verbose

foreach line [fit_firm_cells] { puts "cts: $line" }
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners cts

# Tree and SRAM clock report
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { incr buffers }
}
report_to cts.txt {
  puts "clock tree buffers: $buffers"
  foreach corner {slow fast} {
    puts "\nclk arrival by leaf group, $corner corner (ps)"
    foreach line [::clock_groups::report clk $corner] { puts $line }
  }
  foreach line $sram_lines { puts $line }
  puts "\nclock gates copied for far register groups"
  foreach line $split_lines { puts $line }
  puts "\nclock gates delayed"
  foreach line $gate_lines { puts $line }
  puts "\nclock gates moved up the tree"
  foreach line $advance_lines { puts $line }
  foreach corner {slow fast} {
    puts "\n$corner corner"
    report_clock_latency -scenes $corner
  }
  report_design_area
}

save_stage cts
