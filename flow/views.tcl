# Timing model of the final database at one corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)
set views_dir $flow_dir/views

# Libraries of this corner only
# A session with both corners loaded gives the fast model the slow
# clock-to-output delays, so each corner is written by a session of its own.
# The SIMPLE RVT group ships two identical FF files, and only the first is read.
set library_corner [dict get {slow SS fast FF} $corner]
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib

load_stage final
read_spef $flow_dir/final.spef

# Functional constraints without set_driving_cell
# write_timing_model counts an input's driving cell into every arc, the
# clock port's too, and the top would then count its own driver a second
# time. views.mk makes the copy without it.
set ::clock_tree_built 1
read_sdc $views_dir/model_func.sdc
set_propagated_clock [all_clocks]

# Worst paths for the log, then the model
report_checks -path_delay min_max -format end -group_path_count 3
set name pqs_[string tolower $library_corner]
set path $views_dir/$name.lib
write_timing_model -library_name $name -cell_name pqs $path.partial

# Supply pins and area
# write_timing_model writes VDD and VSS as signal inputs, which a netlist
# without supplies leaves floating, and the cell area without its semicolon.
# The supplies become pg_pins as in the platform's cell libraries, and the
# area becomes the outline's.
set file [open $path.partial]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
foreach {net type value} [list VSS primary_ground 0 VDD primary_power $voltage] {
  set pin [string map [list NET $net] {\n    pin\("NET"\) \{[^\}]*\}}]
  set pg_pin "\n    pg_pin($net) {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
  if {[regsub $pin $text $pg_pin text] != 1} { error "views: $path has no pin $net" }
  regsub {(nom_voltage[^\n]*\n)} $text "\\1  voltage_map ($net, $value);\n" text
}
set die [[ord::get_db_block] getDieArea]
set area [expr {[$die dx] * [$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
if {[regsub {\n    area : [0-9.]+ *\n} $text [format "\n    area : %.3f;\n" $area] text] != 1} {
  error "views: $path has no cell area"
}
set file [open $path w]
puts -nonewline $file $text
close $file
file delete $path.partial
