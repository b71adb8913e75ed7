# Constraints of one mode as the final layout resolves them

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set mode $::env(VIEW_MODE)
set views_dir $flow_dir/views

read_corner_libraries
load_stage final
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/final.spef
}

# The port delays count from the register clock pin nearest the mean clk or
# hclk arrival. With both corners loaded that pin is chosen for both, and the
# written SDC names it, so it reads without the sign-off helper.
set ::clock_tree_built 1
read_sdc constraints/pqs_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views_dir/pqs_$mode.sdc

# Mean register arrivals that the port budgets count from
foreach clock {clk hclk} {
  foreach corner {slow fast} {
    puts [format "views_sdc: %s %s mean arrival at %s %.1f ps" $mode $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
