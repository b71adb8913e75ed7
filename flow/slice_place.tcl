# Slice placement of the lane registers and the through-bus stages

source [file join [file dirname [info script]] common.tcl]
load_stage scan_swap

# Register patterns
# Per lane group: word width in bits and the register names that synthesis
# may give it. A register that drives a port of its unit takes the port's
# name, so the stage-two flops are found as out_valid and out_data.
set lane_groups {
  feature         8  {feature_q}
  feature_byte    8  {feature_byte_q}
  lerp_x          8  {lerp_x_q}
  lerp_y          8  {lerp_y_q}
  lerp_z          8  {lerp_z_q}
  product         16 {product_q}
  accumulator     24 {accumulator_q}
  accumulator_sum 24 {accumulator_sum_q}
}
set through_stage_one {stage_one_valid_q stage_one_data_q}
set through_stage_two {stage_two_valid_q stage_two_data_q out_valid out_data}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
# A slot is wide enough for the strongest SDFH, so resizing never overlaps.
set slot_width 1.89

# Flops by group
set lane_flops {}
set stage_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set plain [string map {\\ {}} [$inst getName]]
  if {[regexp {^gen_lane\[(\d+)\]\.u_lane\.(\w+)\[(\d+)\]} $plain -> lane register bit]} {
    foreach {group width names} $lane_groups {
      if {$register in $names} {
        dict lappend lane_flops "$lane $group" [list [expr {$bit / $width}] [expr {$bit % $width}] $inst]
      }
    }
  } elseif {[regexp {^u_through_bus\.(\w+?)(?:\[(\d+)\])?\$} $plain -> register bit]} {
    set pin [expr {[string match *valid* $register] ? "valid" : "data\[$bit\]"}]
    if {$register in $through_stage_one} {
      dict set stage_flops one $pin $inst
    } elseif {$register in $through_stage_two} {
      dict set stage_flops two $pin $inst
    }
  }
}
set lanes [llength [lsort -unique [lmap key [dict keys $lane_flops] {lindex $key 0}]]]
if {$lanes != $::env(LANES)} { error "slice_place: found $lanes lanes, expected $::env(LANES)" }
foreach stage {one two} {
  if {![dict exists $stage_flops $stage] || [dict size [dict get $stage_flops $stage]] != 513} {
    error "slice_place: through-bus stage $stage does not have 513 flops"
  }
}

# Rows and the cells already fixed in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Places an instance at the first free site from x in the row at y, and
# returns the site it took
proc place_on_site {inst x y} {
  global rows taken dbu site_width
  set row_y [expr {round($y * $dbu)}]
  if {![dict exists $rows $row_y]} { error "slice_place: no row at y $y for [$inst getName]" }
  lassign [dict get $rows $row_y] row_x0 row_x1 orient
  set width [[$inst getMaster] getWidth]
  set step [expr {round($site_width * $dbu)}]
  set left [expr {$row_x0 + $step * int(ceil(($x * $dbu - $row_x0) / double($step)))}]
  while {1} {
    if {$left + $width > $row_x1} { error "slice_place: row at y $y is full at x $x for [$inst getName]" }
    set clash 0
    if {[dict exists $taken $row_y]} {
      foreach span [dict get $taken $row_y] {
        lassign $span x0 x1
        if {$left < $x1 && $x0 < $left + $width} { set clash 1; break }
      }
    }
    if {!$clash} break
    incr left $step
  }
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $row_y [list $left [expr {$left + $width}]]
  return [list [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}]]
}

# Bank block and core extent
set bank_x0 1e9
set bank_x1 -1e9
set bank_y0 1e9
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {![[$inst getMaster] isBlock] || ![string match gen_bank*u_macro $plain]} continue
  set box [$inst getBBox]
  set bank_x0 [expr {min($bank_x0, [$box xMin] / double($dbu))}]
  set bank_x1 [expr {max($bank_x1, [$box xMax] / double($dbu))}]
  set bank_y0 [expr {min($bank_y0, [$box yMin] / double($dbu))}]
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Every placed flop is FIRM, and its site is kept for the check after routing.
set sites [open $flow_dir/slice_sites.csv w]
puts $sites "instance,x,y"

# Lane columns
# One column a lane, sharing the bank block's width, in the upper 55% of the
# height below the block, so the crossbar sits above and the result buffer
# below. Bit 0 is at the bottom, so carries run up the column, and the words
# stand side by side in pipeline order. Words that do not fit side by side
# share a slot column on alternate rows.
set lane_width [expr {($bank_x1 - $bank_x0) / $lanes}]
set column_top [expr {$bank_y0 - 4.0}]
set column_height [expr {0.55 * ($bank_y0 - $core_y0)}]
set placed_lane_flops 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set words {}
  set max_bits 0
  foreach {group width names} $lane_groups {
    if {![dict exists $lane_flops "$lane $group"]} { error "slice_place: lane $lane has no $group register" }
    set by_word {}
    foreach flop [dict get $lane_flops "$lane $group"] {
      lassign $flop word bit inst
      dict lappend by_word $word [list $bit $inst]
      set max_bits [expr {max($max_bits, $bit + 1)}]
    }
    foreach word [lsort -integer [dict keys $by_word]] {
      lappend words [lsort -integer -index 0 [dict get $by_word $word]]
    }
  }
  set slots [expr {int($lane_width / $slot_width)}]
  set share [expr {int(ceil([llength $words] / double($slots)))}]
  set rows_per_bit [expr {int($column_height / $row_height / $max_bits)}]
  if {$rows_per_bit < $share} { error "slice_place: lane $lane needs [expr {$share * $max_bits}] rows" }
  set column_bottom [expr {$column_top - $rows_per_bit * $max_bits * $row_height}]
  set row_base [expr {$core_y0 + $row_height * ceil(($column_bottom - $core_y0) / $row_height)}]
  set lane_x [expr {$bank_x0 + $lane * $lane_width}]
  set index 0
  foreach word $words {
    set slot [expr {$index / $share}]
    set offset [expr {$index % $share}]
    foreach flop $word {
      lassign $flop bit inst
      set y [expr {$row_base + ($bit * $rows_per_bit + $offset) * $row_height}]
      lassign [place_on_site $inst [expr {$lane_x + $slot * $slot_width}] $y] site_x site_y
      puts $sites "[$inst getName],$site_x,$site_y"
      incr placed_lane_flops
    }
    incr index
  }
}

# Through-bus strips
# Stage one lines the west edge and stage two the east edge. Each flop takes
# the row nearest its pin, in the first of three slot columns free there.
set placed_stage_flops 0
foreach stage {one two} side {in out} {
  set used {}
  dict for {pin inst} [dict get $stage_flops $stage] {
    set bterm [$block findBTerm through_${side}_$pin]
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2.0 / $dbu}]
    set row [expr {int(round(($pin_y - $core_y0) / $row_height - 0.5))}]
    for {set tries 0} {$tries < 12} {incr tries} {
      set candidate [expr {$row + ($tries % 2 ? ($tries + 1) / 2 : -$tries / 2)}]
      set free {}
      foreach column {0 1 2} {
        if {![dict exists $used $candidate,$column]} { set free $column; break }
      }
      if {$free ne ""} break
    }
    if {$free eq ""} { error "slice_place: no room in the stage $stage strip for $pin" }
    dict set used $candidate,$free 1
    set y [expr {$core_y0 + $candidate * $row_height}]
    if {$stage eq "one"} {
      set x [expr {$core_x0 + 0.6 + $free * $slot_width}]
    } else {
      set x [expr {$core_x1 - 0.6 - ($free + 1) * $slot_width}]
    }
    lassign [place_on_site $inst $x $y] site_x site_y
    puts $sites "[$inst getName],$site_x,$site_y"
    incr placed_stage_flops
  }
}
close $sites

# Long-hop drivers
# Each stage-one flop drives the hop to stage two through one inverter (SDFH
# has only QN). The hop crosses the die in a whole cycle, so the inverter is
# made strong and placed beside its flop. Repair adds repeaters where the
# hop needs them: left unbuffered, the routed hops reached 0.81 ns of slew.
set hop_master [[ord::get_db] findMaster $through_hop_driver]
set hop_drivers 0
dict for {pin inst} [dict get $stage_flops one] {
  set loads {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  set driver [lindex $loads 0]
  if {[llength $loads] != 1 || ![string match INV* [[$driver getMaster] getName]]} {
    error "slice_place: stage-one flop for $pin does not drive exactly one inverter"
  }
  $driver swapMaster $hop_master
  lassign [$inst getLocation] flop_x flop_y
  place_on_site $driver [expr {$core_x0 + 0.6 + 3 * $slot_width}] [expr {$flop_y / double($dbu)}]
  incr hop_drivers
}

puts "slice_place: $placed_lane_flops lane flops in $lanes columns, $placed_stage_flops through-bus flops, $hop_drivers hop drivers"
report_to slice_place.txt {
  puts "lane flops placed: $placed_lane_flops in $lanes columns"
  puts "through-bus flops placed: $placed_stage_flops"
  puts "hop drivers ($through_hop_driver) placed: $hop_drivers"
}

save_stage slice_place
