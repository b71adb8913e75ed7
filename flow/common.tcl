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
