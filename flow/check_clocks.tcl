# Clock tree insertion delay and skew at one corner

source [file join [file dirname [info script]] common.tcl]
set stage $::env(CHECK_STAGE)
set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
if {![file exists $flow_dir/$stage.odb]} { puts "FAIL check_clocks: $flow_dir/$stage.odb is missing"; exit 1 }
read_libraries $corner

# Database, or our own globally routed copy of it
# A global route takes minutes, so the first corner keeps its routed copy
# under the check's folder and the next corner starts from that.
set routed_copy $out_dir/$stage.global_route.odb
set damaged [expr {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""}]
set from_copy [expr {[file exists $routed_copy] && [file mtime $routed_copy] > [file mtime $flow_dir/$stage.odb]}]
if {$from_copy} {
  read_db $routed_copy
} else {
  load_stage $stage
}
set block [ord::get_db_block]
if {$damaged} { source $::env(CHECK_DAMAGE) }
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is extracted with the platform's rules. Without routing
# the nets get a global route and are estimated from its guides.
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { set routed 1; break }
  if {!$guided && [llength [$net getGuides]]} { set guided 1 }
}
if {$routed} {
  set rules $platform_dir/rcx_patterns.rules
  if {![file exists $rules]} { puts "FAIL check_clocks: no extraction rules at $rules"; exit 1 }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/$stage.$corner.spef
  read_spef $out_dir/$stage.$corner.spef
  set parasitics "extracted from the routing ([file tail $rules])"
} else {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
  if {$from_copy} {
    set parasitics "estimated from our own global route of $stage ([file tail $routed_copy])"
  } elseif {$guided} {
    set parasitics "estimated from the global route stored in $stage"
  } else {
    if {!$from_copy} {
      global_route -allow_congestion
      if {!$damaged} { write_db $routed_copy }
    }
    set parasitics "estimated from a global route of our own ($stage has no routing)"
  }
  estimate_parasitics -global_routing
}
puts "parasitics: $parasitics"

# Buffers and inverters between a clock pin and its port
# Clock gates pass the walk on to their clock input and add no depth.
proc tree_depth {net} {
  global depth_of tree_cells
  if {[info exists depth_of($net)]} { return $depth_of($net) }
  set depth -1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set depth 0 }
  }
  if {$depth < 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set clock_net [[$driver findITerm CLK] getNet]
        if {$clock_net ne "NULL"} { set depth [tree_depth $clock_net] }
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set below [tree_depth [$input getNet]]
            if {$below >= 0} {
              set depth [expr {$below + 1}]
              set tree_cells($driver) 1
            }
          }
        }
      }
    }
  }
  set depth_of($net) $depth
  return $depth
}

# Clock pins of every register and SRAM, by the clock that reaches them
set sinks {}
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] $pin }
if {[dict size $sinks] == 0} { puts "FAIL check_clocks: $stage has no register clock pins"; exit 1 }
set domain {}
foreach clock {clk hclk} {
  if {[llength [get_clocks -quiet $clock]] == 0} { puts "FAIL check_clocks: the SDC defines no clock $clock"; exit 1 }
  foreach pin [all_registers -clock $clock -clock_pins] { dict lappend domain [get_full_name $pin] $clock }
}

array set tree_cells {}
set failures 0
set reports 0
proc fail {message} {
  global failures reports
  incr failures
  if {[incr reports] <= 20} { puts "  $message" }
}

set figures {}
set unbuffered 0
dict for {name pin} $sinks {
  set clocks [expr {[dict exists $domain $name] ? [dict get $domain $name] : {}}]
  if {[llength $clocks] != 1} {
    fail "$name has [expr {[llength $clocks] ? "arrivals from $clocks" : "no clock arrival"}]"
    continue
  }
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  set net [$iterm getNet]
  if {$net eq "NULL" || [tree_depth $net] < 0} {
    fail "$name cannot be traced back to a clock port"
    continue
  }
  if {[tree_depth $net] == 0} {
    incr unbuffered
    fail "$name is fed from its port through no clock buffer"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e5} {
    fail "$name has no usable arrival ('$arrival')"
    continue
  }
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "register"}]
  dict lappend figures "$clocks $kind" $arrival
}

# Figures
# Arrivals are late arrivals of the rising edge, with the SDC's derates and
# its driving cell on the clock port.
proc stats {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  return [list $min [expr {$sum / [llength $values]}] $max [expr {$max - $min}]]
}
set summary {}
foreach clock {clk hclk} {
  set registers [expr {[dict exists $figures "$clock register"] ? [dict get $figures "$clock register"] : {}}]
  set srams [expr {[dict exists $figures "$clock sram"] ? [dict get $figures "$clock sram"] : {}}]
  if {[llength $registers] == 0} {
    fail "$clock reaches no register"
    continue
  }
  lassign [stats [concat $registers $srams]] min mean max skew
  set register_skew [lindex [stats $registers] 3]
  puts [format "%s %s: %d register and %d SRAM clock pins, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps (registers alone %.1f ps)" \
    $clock $corner [llength $registers] [llength $srams] $min $mean $max $skew $register_skew]
  if {[llength $srams]} {
    lassign [stats $srams] sram_min sram_mean sram_max
    puts [format "%s %s: SRAM clock pins from %.1f to %.1f ps" $clock $corner $sram_min $sram_max]
  }
  lappend summary [format "%s insertion %.1f/%.1f/%.1f ps skew %.1f ps" $clock $min $mean $max $skew]
}

set line [format "%s %s, %s, %d buffers and inverters on the paths to them, %d clock pins without one" \
  $stage $corner [join $summary ", "] [array size tree_cells] $unbuffered]
if {$failures} {
  puts "FAIL check_clocks: $line, $failures failures"
  exit 1
}
puts "PASS check_clocks: $line"
