# Shared setup of the OpenROAD stages

source [file join [file dirname [info script]] settings.tcl]
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
suppress_message STA 1212

proc read_libraries {corner} {
  global platform_dir vt_flavors
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
}

proc load_stage {name} {
  global flow_dir
  read_db $flow_dir/$name.odb
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.partial.odb
  file rename -force $flow_dir/$name.partial.odb $flow_dir/$name.odb
}

proc read_constraints {} {
  global platform_dir
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
}

proc report_to {file script} {
  global flow_dir
  set path $flow_dir/reports/$file
  sta::redirect_file_begin $path
  set status [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$status} { error $message }
}

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} { return $clock_of_net($net) }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs $input }
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set port [clock_port [[$driver findITerm CLK] getNet]]
      } elseif {[llength $inputs] == 1} {
        set port [clock_port [[lindex $inputs 0] getNet]]
      }
    }
  }
  set clock_of_net($net) $port
  return $port
}

# Resized cells that keep a fixed site
# Slice registers are FIRM, and legalization moves neither them nor their
# FIRM neighbours. When a repair sizes one up (SDFHx1 to SDFHx2 is one site
# wider) into the FIRM register beside it, the legalization's check fails:
# a trial of the tree and global-route stages on route-6's placement
# stopped with DPL-0033 on gen_lane[0]'s lerp_y_q[11] over accumulator_q[3].
# Such a register goes back to the one-site-narrower SDFHx1 of the same
# threshold voltage, one step at a time, until it no longer overlaps.
# Returns one line a register.
proc fit_firm_cells {} {
  set db [ord::get_db]
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] $inst]
  }
  set lines {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 0} {$i + 1 < [llength $cells]} {incr i} {
      set inst [lindex $cells $i 1]
      set next [lindex $cells [expr {$i + 1}] 1]
      set master [[$inst getMaster] getName]
      set before $master
      while {[[$inst getBBox] xMax] > [[$next getBBox] xMin]} {
        if {![regexp {^SDFHx([2-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive corner]} {
          error "fit_firm_cells: [$inst getName] ($master) overlaps [$next getName], and it has no narrower size"
        }
        set smaller [$db findMaster SDFHx[expr {$drive - 1}]_$corner]
        if {$smaller eq "NULL"} { error "fit_firm_cells: no SDFHx[expr {$drive - 1}]_$corner" }
        $inst swapMaster $smaller
        set master [$smaller getName]
      }
      if {$master ne $before} {
        lappend lines "[$inst getName] from $before to $master beside [$next getName]"
      }
    }
  }
  return $lines
}
