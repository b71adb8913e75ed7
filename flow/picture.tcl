# Picture of the placed design for the documents

source [file join [file dirname [info script]] common.tcl]
load_stage $::env(PICTURE_STAGE)

# Placement density on a 4 um grid with the macros outlined, the lane
# registers highlighted in green and the through-bus stages in yellow. Single
# cells are too small to draw at this width. The view needs the GUI, which
# runs the commands and closes again.
set view [join [list \
  gui::fit \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Instances/Macro" visible true} \
  {gui::set_display_controls "Heat Maps/Placement Density" visible true} \
  {gui::set_heatmap Placement GridX 4} \
  {gui::set_heatmap Placement GridY 4} \
  {gui::set_heatmap Placement ShowLegend 1} \
  {gui::set_heatmap Placement rebuild} \
  {select -type Inst -name {gen_lane*} -highlight 0} \
  {select -type Inst -name {u_through_bus*} -highlight 1} \
  "save_image -width 640 $::env(PICTURE_FILE)"] "; "]
gui::show $view false
