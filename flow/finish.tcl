# Filler cells and the final database, then extraction and timing at both corners

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corner_libraries
load_stage eco_vt

# Filler cells
# Only the plain fillers go in. The decap cells carry M1 shapes that can
# break spacing to the wires that are already routed.
# Each flavor's rows take its own fillers (DPL-0050 otherwise).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Final database and DEF, written before extraction drops the router's patches
save_stage final
write_def $flow_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/final.v

# Extraction
# The platform has one set of extraction rules, so both corners read the
# same parasitics.
read_built_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/final.spef
}
report_corners final

# Power grid
set_mesh_rc
report_to final_power.txt {
  report_power -scene slow
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -error_file $flow_dir/reports/final_grid_$net.rpt
  }
}

report_to final.txt {
  report_design_area
  foreach corner {slow fast} {
    puts "\n$corner corner"
    report_clock_latency -scenes $corner
  }
}
