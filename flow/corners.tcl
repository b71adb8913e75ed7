# Slow and fast corners, parasitics and timing reports for the stages after placement

# Setup is signed off at SS and hold at SS and FF, so repair sees both. The
# SIMPLE RVT group ships two identical FF files, and only the first is read.
proc read_corner_libraries {} {
  global platform_dir vt_flavors
  define_corners slow fast
  foreach {corner name} {slow SS fast FF} {
    foreach vt $vt_flavors {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${name}_nldm_*.lib*]]
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    # The fakeram views are typical only, and the SDC derates them.
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_256x32.lib
  }
}

# The platform's cell bans, as in synthesis
proc restrict_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
}

# Hold repair with the delay cells
# The platform's *xp* ban also bars the HB delay cells. With plain buffers
# alone, hold repair after the tree took 10,632 buffers, mostly on scan
# links; with HB1 to HB4 it took 3,295 (runs/cts_trials.rst). The ban
# stands for every other step, which then picks no new delay cell, but a
# later setup repair may still resize a delay cell into a buffer, so hold
# repair comes after setup repair in every stage.
proc repair_hold {args} {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  set status [catch {repair_timing -hold {*}$args} message]
  restrict_cells
  if {$status} { error $message }
}

# Clock wires
# The platform estimates clock wires at 51 ohm/um, a mix of the lower layers.
# The tree is routed on M4 to M7 and mostly on M5 and M4 between the leaf
# clusters, so M5's figures stand in for it.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# M8 and M9 carry only the supply mesh, and the platform gives them no
# resistance, which stops the power-grid analysis (PSM-0021). The values are
# those of the platform's extraction rules.
proc set_mesh_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Constraints after the tree
# The SDC takes its port budgets from the mean clock arrival once the tree
# exists. The flow frees scan_en, which the functional SDC holds at 0, so
# that repair also sees the shift paths into the scan inputs.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_clock_wire_rc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]

  # Test modes time the reset ports as synchronous inputs from the mean
  # arrival, while the functional SDC drops their hold check. route-3 missed
  # that hold by 24 ps at the first synchronizer stage, so repair sees it.
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports hresetn]
  unset_path_exceptions -hold -from [get_ports {rst_n hresetn}]
}

# Setup and hold at both corners in the committed functional SDC, and the
# spread of clk arrivals at the registers; the summary goes to the log too.
# The SDFH scan-input hold checks stay active with scan_en at 0, so this
# view also holds the shift paths.
proc report_corners {stage} {
  set_case_analysis 0 [get_ports scan_en]
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    lappend lines [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f, worst slack setup %.1f hold %.1f ps" \
      $stage $corner [expr {min(0, $setup)}] $setup_tns [expr {min(0, $hold)}] $hold_tns $setup $hold]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    foreach corner {slow fast} {
      set values {}
      dict for {pin corners} $registers { lappend values [expr {[dict get $corners $corner] * 1e12}] }
      set values [lsort -real $values]
      set count [llength $values]
      lappend lines [format "%s %s: clk at %d registers %.1f to %.1f ps, 5%% to 95%% %.1f to %.1f, median %.1f" \
        $stage $corner $count [lindex $values 0] [lindex $values end] [lindex $values [expr {$count / 20}]] \
        [lindex $values [expr {$count * 19 / 20}]] [lindex $values [expr {$count / 2}]]]
    }
  }

  report_to ${stage}_timing.txt {
    foreach line $lines { puts $line }
    foreach corner {slow fast} {
      puts "\n$corner corner"
      report_clock_skew -setup -scenes $corner
      report_clock_skew -hold -scenes $corner
      report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner
      puts "\nworst setup paths, $corner corner"
      report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
      report_checks -path_delay max -scenes $corner -fields {slew capacitance fanout} -digits 1
      puts "\nworst hold paths, $corner corner"
      report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
      report_checks -path_delay min -scenes $corner -fields {slew capacitance fanout} -digits 1
    }
  }
  foreach line $lines { puts $line }
  unset_case_analysis [get_ports scan_en]
}
