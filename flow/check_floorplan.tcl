# Floorplan and scan targets, held against the placed design and the settings

source [file join [file dirname [info script]] common.tcl]
set stage $::env(CHECK_STAGE)
load_stage $stage
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}

set failures 0
proc fail {topic message} {
  global failures topic_failures
  dict incr topic_failures $topic
  if {[dict get $topic_failures $topic] <= 10} { puts "FAIL $topic: $message" }
  incr failures
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Outline and starting utilization
# The floorplan database still holds the synthesized netlist, so its cells,
# counted as scan flops, give the starting utilization.
foreach {name width height} [list core [um [$core dx]] [um [$core dy]] die $die_width $die_height] {
  if {abs($width / $height - 1.25) > 0.005 * 1.25} {
    fail outline [format "%s is %.2f x %.2f um, not 5:4" $name $width $height]
  }
}
# The outline is frozen with the 1.1 RTL.
set frozen_die {207.90 166.32}
if {abs($die_width - [lindex $frozen_die 0]) > 0.001 || abs($die_height - [lindex $frozen_die 1]) > 0.001} {
  fail outline [format "die is %.2f x %.2f um, not the frozen %.2f x %.2f um" $die_width $die_height {*}$frozen_die]
}
if {abs([lindex $core_size 0] - 202.50) > 0.001 || abs([lindex $core_size 1] - 162.00) > 0.001} {
  fail outline "the flow sets a core of $core_size um, not the frozen 202.50 x 162.00 um"
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $flow_dir/floorplan.odb
set area 0.0
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# Against the core that the settings give, which the outline check holds
# to the frozen one.
set utilization [expr {$area / ([lindex $core_size 0] * [lindex $core_size 1])}]
if {$utilization < 0.52 || $utilization > 0.53 + 1e-6} {
  fail utilization [format "starting utilization %.2f%%, not 52 to 53%%" [expr {100 * $utilization}]]
}

# Macros: keep-outs, orientation, bank block and SRAM corner
if {$macro_halo > 1.0} { fail keep_out "macro halo $macro_halo um is over 1 um" }
if {$bank_channel_width < 12.0 || $bank_channel_width > 16.0} {
  fail orientation "bank channels are $bank_channel_width um, not 12 to 16 um"
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set macros $inst [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail macro "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  dict for {inst bounds} $macros {
    lassign $bounds u0 v0 u1 v1
    if {$x0 < $u1 + $macro_halo - 1e-6 && $u0 - $macro_halo + 1e-6 < $x1 && \
        $y0 < $v1 + $macro_halo - 1e-6 && $v0 - $macro_halo + 1e-6 < $y1} {
      fail keep_out "row [$row getName] enters the halo of [$inst getName]"
    }
  }
}

# Pins of each SRAM face the side that its orientation puts them on:
# the LEF has them on the west edge, so MY turns them east.
set bank_boxes {}
foreach inst [dict keys $macros] {
  set plain [string map {\\ {}} [$inst getName]]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail orientation "$plain is $orient; SRAMs stay upright so their M4 pins keep the track grid"
    continue
  }
  lassign [dict get $macros $inst] x0 y0 x1 y1
  set facing [expr {$orient eq "MY" ? "east" : "west"}]
  if {[string match *gen_bank* $plain]} {
    lappend bank_boxes [dict get $macros $inst]
    set gap 1e9
    dict for {other bounds} $macros {
      lassign $bounds u0 v0 u1 v1
      if {$other eq $inst || $v1 <= $y0 || $v0 >= $y1} continue
      if {$facing eq "east" && $u0 >= $x1} { set gap [expr {min($gap, $u0 - $x1)}] }
      if {$facing eq "west" && $u1 <= $x0} { set gap [expr {min($gap, $x0 - $u1)}] }
    }
    if {$gap < 12.0 - 1e-6 || $gap > 16.0 + 1e-6} {
      fail orientation [format "%s faces %s onto %.2f um, not a 12 to 16 um channel" $plain $facing $gap]
    }
  } elseif {[string match *u_query_sram* $plain] || [string match *u_weight_sram* $plain]} {
    if {$facing ne "east"} { fail orientation "$plain faces $facing, not east" }
    if {$x0 > $core_x0 + 0.4 * ($core_x1 - $core_x0) || $y0 > $core_y0 + 1e-6} {
      fail orientation "$plain is not in the south-west corner"
    }
  }
}
if {[llength $bank_boxes] != 8} { fail orientation "found [llength $bank_boxes] banks, not 8" }
set block_x0 [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]]
set block_y0 [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 1}]]
set block_x1 [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 2}]]
set block_y1 [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 3}]]
if {abs(($block_x0 + $block_x1) / 2 - ($core_x0 + $core_x1) / 2) > 0.1 || $core_y1 - $block_y1 > 0.05} {
  fail orientation "the bank block is not centred on the north edge"
}

# Pin sides and layers
set pin_rules [list \
  {through_in_*} west $pin_layer_west_east $block_y0 $block_y1 \
  {through_out_*} east $pin_layer_west_east $block_y0 $block_y1 \
  {slab_request_* slab_refill_*} north $pin_layer_north_south $block_x0 $block_x1]
foreach {range patterns} $south_pin_groups {
  lassign $range from to
  lappend pin_rules $patterns south $pin_layer_north_south [expr {$from * $die_width}] [expr {$to * $die_width}]
}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail routing_layers "supply pin $name is on [[$box getTechLayer] getName], not $supply_pin_layer"
        }
      }
    }
    continue
  }
  set rule ""
  foreach {patterns edge layer low high} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set rule [list $edge $layer $low $high]; break }
    }
    if {$rule ne ""} break
  }
  if {$rule eq ""} { fail pin_side "$name has no edge in the plan"; continue }
  lassign $rule edge layer low high
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { fail pin_side "$name has [llength $pins] pins"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set on [expr {[um [$box xMin]] <= 0 ? "west" : [um [$box xMax]] >= $die_width ? "east" : \
    [um [$box yMin]] <= 0 ? "south" : [um [$box yMax]] >= $die_height ? "north" : "inside"}]
  set along [expr {$edge in {west east} ? $y : $x}]
  if {$on ne $edge || $along < $low - 1e-6 || $along > $high + 1e-6} {
    fail pin_side [format "%s is on the %s edge at %.2f um, not %s between %.2f and %.2f" $name $on $along $edge $low $high]
  }
  if {[[$box getTechLayer] getName] ne $layer} {
    fail pin_side "$name is on [[$box getTechLayer] getName], not $layer"
  }
  incr checked
}

# Routing layers and supply straps
if {$signal_layers ne {M2 M7} || [lindex $clock_layers 1] ne "M7"} {
  fail routing_layers "signals route on $signal_layers and clocks on $clock_layers, not within M2 to M7"
}
if {$pin_layer_west_east ne "M4" || $pin_layer_north_south ne "M5"} {
  fail routing_layers "pins are on $pin_layer_west_east and $pin_layer_north_south, not M4 and M5"
}
# Shapes under 2 um are the landing pads of the M5 to M8 via stacks.
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || max([$wire getDX], [$wire getDY]) < 2 * $dbu} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M1 M2 M5 M8 M9}} {
        fail routing_layers "[$net getName] has a strap on $layer"
        break
      }
    }
  }
}

# Scan chains, traced through the netlist from scan_in to scan_out
# Repair and the port buffers may buffer a scan net, so the trace passes
# through buffers (BUF and HB cells).
proc scan_next {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
  }
  if {$depth > 8} { return {} }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match HB* $master])} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set found [scan_next [$output getNet] [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return {}
}

lassign $synchronizer_stages first_stage
set seen {}
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {$chain_count != $::env(SCAN_CHAINS)} { fail chain "$chain_count scan_in ports, not $::env(SCAN_CHAINS)" }
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {$net ne "NULL"} {
    lassign [scan_next $net 0] kind next
    if {$kind ne "flop"} { set end $next; break }
    if {[dict exists $seen $next]} { fail chain "chain $chain meets [$next getName] twice"; break }
    dict set seen $next 1
    dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0 || $end ne "scan_out\[$chain\]"} {
    fail chain "chain $chain does not run from scan_in to scan_out ($length flops, ends at '$end')"
    continue
  }
  if {$length > $scan_chain_limit} { fail chain "chain $chain holds $length flops, over $scan_chain_limit" }
  regsub {\$.*$} [string map {\\ {}} [$last getName]] {} base
  if {[string range $base end-[string length $first_stage] end] eq ".$first_stage"} {
    fail chain "chain $chain ends on synchronizer stage $base"
  }
  set domain [expr {$chain == $chain_count - 1 ? "hclk" : "clk"}]
  if {[dict keys $clocks] ne $domain} { fail chain "chain $chain mixes or misses its clock: [dict keys $clocks]" }
}
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
  if {![dict exists $seen $inst]} { fail chain "[$inst getName] is in no chain"; break }
}

if {$failures} { puts "check_floorplan: failures by topic: $topic_failures" }
puts [format "check_floorplan: %s, %d pins, %d flops in %d chains, starting utilization %.2f%%, %d failures" \
  $stage $checked $flops $chain_count [expr {100 * $utilization}] $failures]
if {$failures} { exit 1 }
