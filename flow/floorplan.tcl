# Floorplan of pqs

source [file join [file dirname [info script]] common.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_libraries SS
read_verilog $flow_dir/synth.v
link_design pqs

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Area after the scan swap
# Every DFFHQN becomes the SDFH of the same drive and flavor, so count the
# scan flop's area in its place.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Outline
lassign $core_size core_width core_height
lassign $core_margin margin_x margin_y
set core_x [expr {$margin_x}]
set core_y [expr {$margin_y}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: %d flops, cells %.1f um2 after scan, macros %.1f um2" $flops $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_x $core_y $core_right $core_top" -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Macros by master and name
set banks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {gen_bank\[(\d+)\]\..*u_macro$} $plain -> bank]} {
    dict set banks $bank $name
  } elseif {$master eq "fakeram_256x64" && [string match *u_query_sram*u_macro $plain]} {
    set query_sram $name
  } elseif {$master eq "fakeram7_256x32" && [string match *u_weight_sram*u_macro $plain]} {
    set weight_sram $name
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name ($master) has no place in the plan"
  }
}
if {[dict size $banks] != 8 || ![info exists query_sram] || ![info exists weight_sram]} {
  error "floorplan: expected eight banks, a query SRAM and a weight SRAM"
}

# Bank block
# Two rows of two mirrored pairs. In each pair the west bank is flipped (MY)
# so its pin edge faces the channel, and the east bank keeps R0.
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set block_width [expr {4 * $bank_width + 2 * $bank_channel_width}]
set block_x [expr {$core_x + 0.054 * round(($core_width - $block_width) / 2 / 0.054)}]
set column_x [list $block_x \
  [expr {$block_x + $bank_width + $bank_channel_width}] \
  [expr {$block_x + 2 * $bank_width + $bank_channel_width}] \
  [expr {$block_x + 3 * $bank_width + 2 * $bank_channel_width}]]
set column_orientation {MY R0 MY R0}
# The block top is the core top taken down to the M4 pitch, so the banks' M4
# pins stay on track.
set block_top [expr {0.048 * floor($core_top / 0.048 + 1e-9)}]
set block_bottom [expr {$block_top - 2 * $bank_height - $bank_row_gap}]
dict for {bank slot} $bank_slots {
  lassign $slot row column
  set y [expr {$block_top - ($row + 1) * $bank_height - $row * $bank_row_gap}]
  place_macro -macro_name [dict get $banks $bank] -location "[lindex $column_x $column] $y" \
    -orientation [lindex $column_orientation $column] -exact
}

# Query and weight SRAMs
# South-west corner, both flipped so their pins face east, with a channel
# between them for the query SRAM's pins.
set query_master [[ord::get_db] findMaster fakeram_256x64]
set query_width [expr {[$query_master getWidth] / double($dbu)}]
place_macro -macro_name $query_sram -location "$core_x $core_y" -orientation MY -exact
place_macro -macro_name $weight_sram \
  -location "[expr {$core_x + $query_width + $queue_channel_width}] $core_y" -orientation MY -exact

# Macro overlap, halos included
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach first $boxes {
  lassign $first name x0 y0 x1 y1
  if {$x0 < $core_x - 1e-6 || $y0 < $core_y - 1e-6 || $x1 > $core_right + 1e-6 || $y1 > $core_top + 1e-6} {
    error "floorplan: $name lies outside the core"
  }
  foreach second $boxes {
    lassign $second other u0 v0 u1 v1
    if {$other eq $name} continue
    set touching [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
    set abutting [expr {$x0 == $u1 || $u0 == $x1 || $y0 == $v1 || $v0 == $y1}]
    set near [expr {$x0 < $u1 + 2 * $macro_halo && $u0 < $x1 + 2 * $macro_halo && \
      $y0 < $v1 + 2 * $macro_halo && $v0 < $y1 + 2 * $macro_halo}]
    if {$touching || ($near && !$abutting)} {
      error "floorplan: $name and $other overlap or leave less than two halos between them"
    }
  }
}

# Rows and taps
# Rows are cut a halo away from every macro, and taps stand at both row ends.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Through-bus pins
# In bit order up the west and east edges over the bank block's height, so
# each stage-one and stage-two flop sits level with its own pin.
set m4_pitch 0.048
set through_low [expr {$block_bottom + 1.0}]
set through_high [expr {$core_top - 1.0}]
set through_slots [expr {int(($through_high - $through_low) / $m4_pitch)}]
foreach side {in out} edge_x [list 0.0 $die_width] {
  set names [list through_${side}_valid]
  for {set bit 0} {$bit < 512} {incr bit} { lappend names "through_${side}_data\[$bit\]" }
  set step [expr {$through_slots / [llength $names]}]
  if {$step < 2} { error "floorplan: the through bus needs [expr {2 * [llength $names]}] M4 tracks on its edge" }
  set index 0
  foreach name $names {
    set track [expr {int(($through_low - 0.012) / $m4_pitch) + 1 + $index * $step}]
    set y [expr {0.012 + $track * $m4_pitch}]
    set x [expr {$edge_x == 0.0 ? 0.1 : $edge_x - 0.1}]
    place_pin -pin_name $name -layer $pin_layer_west_east -location "$x $y" -pin_size {0.2 0.024} -force_to_die_boundary
    incr index
  }
}

# Other pins
foreach {range patterns} $south_pin_groups {
  lassign $range from to
  set_io_pin_constraint -pin_names [get_ports $patterns] \
    -region "bottom:[expr {$from * $die_width}]-[expr {$to * $die_width}]"
}
set_io_pin_constraint -pin_names [get_ports $north_pins] \
  -region "top:[expr {$block_x + 1.0}]-[expr {$block_x + $block_width - 1.0}]"
place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_north_south \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

report_to floorplan.txt {
  puts [format "cells %.1f um2 after scan (%d flops), macros %.1f um2" $cell_area $flops $macro_area]
  puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
  puts [format "bank block %.2f x %.2f um at %.2f %.2f" $block_width [expr {2 * $bank_height}] $block_x $block_bottom]
  report_design_area
}

save_stage floorplan
