# Abstract and netlists of the final database

source [file join [file dirname [info script]] common.tcl]
set views_dir $flow_dir/views
load_stage final

# Abstract
# The block routes signals on M2 to M7 and its supply mesh on M8 and M9, so
# every layer it occupies is blocked over the whole outline, and only the
# pins stay open.
write_abstract_lef -bloat_occupied_layers $views_dir/pqs.lef

# Netlists
# Taps and fillers have no timing view, so the logical netlist leaves them
# out. The physical one keeps them and the supply connections for LVS.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views_dir/pqs.v
write_verilog -include_pwr_gnd $views_dir/pqs_physical.v
