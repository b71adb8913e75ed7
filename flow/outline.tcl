# Outline from the synthesized netlist, run at an RTL freeze

source [file join [file dirname [info script]] common.tcl]
set netlist $flow_dir/synth.v
set utilization 0.53
set step {1.35 1.08}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
suppress_message ORD 2011
read_verilog $netlist
link_design pqs

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Cells after the scan swap
# flow/scan_swap.tcl turns every DFFHQNx<n> into SDFHx<n> of the same
# flavour. Any other flop would stay out of the chains, so it stops the count.
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    dict incr macros $name
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} { error "outline: no SDFHx${drive}_ASAP7_75t_$flavor for $name" }
    set master $scan_master
    incr flops
  } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $name]} {
    error "outline: [$inst getName] is a $name, which the scan swap leaves alone"
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cells
}
if {$flops == 0 || [dict size $macros] == 0} { error "outline: no flops or no macros in $netlist" }

# Core on the site and row grid
# Sides of n steps keep 5:4 exactly, since 1.35 / 1.08 = 1.25.
lassign $step step_x step_y
lassign $core_margin margin_x margin_y
set needed [expr {($cell_area + $macro_area) / $utilization}]
set steps [expr {int(ceil(sqrt($needed / ($step_x * $step_y)) - 1e-9))}]
set core_width [expr {$steps * $step_x}]
set core_height [expr {$steps * $step_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "outline: %d cells, %d flops counted as scan flops, cells %.1f um2" $cells $flops $cell_area]
puts [format "outline: macros %.1f um2 (%s)" $macro_area [join [lmap {m n} $macros {format "%d %s" $n $m}] ", "]]
puts [format "outline: at %.0f%% the core needs %.1f um2" [expr {100 * $utilization}] $needed]
puts [format "outline: %d steps, core %.2f x %.2f um (%.1f um2, %.2f%%), die %.2f x %.2f um (%.1f um2)" \
  $steps $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_width * $die_height}]]
