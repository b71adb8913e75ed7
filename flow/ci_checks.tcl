# Landing checks on the placed design

source [file join [file dirname [info script]] common.tcl]
set mode $::env(CHECK_MODE)
read_libraries SS
load_stage $::env(CHECK_STAGE)
# A name that matches nothing shows as an STA warning in this log, which the
# make rule treats as a failure.
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/pqs_$mode.sdc"}]
read_sdc $sdc
puts "ci_checks: read $sdc"

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

# Unconstrained endpoints and other setup problems
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every flop behind a clock gate is untimed here, as a capture or
# a launch point (sign-off times them). Such endpoints are counted apart, and
# any other one fails.
proc behind_clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set inputs [lmap input [$driver getITerms] {
      expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]}
    }]
    if {[llength $inputs] == 1} { return [behind_clock_gate [[lindex $inputs 0] getNet]] }
  }
  return 0
}
set gated_flops {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [behind_clock_gate [$clock getNet]]} {
    dict set gated_flops [string map {\\ {}} [$inst getName]] 1
  }
}

set setup_report $flow_dir/reports/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock \
  -loops -generated_clocks > $setup_report
set handle [open $setup_report]
set lines [split [read $handle] "\n"]
close $handle
set gated_endpoints 0
set other_endpoints {}
set heading ""
foreach line $lines {
  if {![string match "  *" $line]} {
    set heading $line
    continue
  }
  set endpoint [string trim $line]
  set explained 0
  if {[string match "*unconstrained endpoints*" $heading]} {
    if {[string first / $endpoint] > 0} {
      set inst [string map {\\ {}} [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]]
      set explained [dict exists $gated_flops $inst]
      set object [get_pins $endpoint]
    } else {
      set object [get_ports $endpoint]
    }
    if {!$explained} {
      set starts [get_fanin -to $object -startpoints_only -flat -only_cells]
      set explained [expr {[llength $starts] > 0}]
      foreach start $starts {
        if {![dict exists $gated_flops [string map {\\ {}} [get_full_name $start]]]} { set explained 0 }
      }
    }
  }
  if {$explained && $mode eq "shift"} {
    incr gated_endpoints
  } else {
    lappend other_endpoints "$endpoint ([string trim $heading])"
  }
}
if {$gated_endpoints} {
  puts "ci_checks: $gated_endpoints endpoints in $mode are behind clock gates held open, untimed by OpenSTA"
}
if {[llength $other_endpoints]} {
  puts "FAIL constraints: [llength $other_endpoints] problems in $mode, first [lindex $other_endpoints 0]"
  incr failures
}

# Macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "FAIL macro: [$inst getName] is not fixed"
    incr failures
  }
  if {$x % $grid || $y % $grid} {
    puts "FAIL macro: [$inst getName] is off the manufacturing grid"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro: [$inst getName] leaves the die"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macro: [$inst getName] overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}

# Supplies
# Cells are not yet legal, so the grid is checked for its own connectivity
# and every supply pin by its net.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      if {[incr open_supplies] <= 10} {
        puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
      }
    }
  }
}
if {$open_supplies} {
  puts "FAIL supply: $open_supplies supply pins off VDD and VSS"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL supply: $net grid: $message"
    incr failures
  }
}

puts "ci_checks: $mode on $::env(CHECK_STAGE), [llength $macros] macros, $failures failures"
if {$failures} { exit 1 }
