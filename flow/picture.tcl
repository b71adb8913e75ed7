# Pictures of the design for the documents

source [file join [file dirname [info script]] common.tcl]
load_stage $::env(PICTURE_STAGE)
set kind [expr {[info exists ::env(PICTURE_KIND)] ? $::env(PICTURE_KIND) : "placement"}]

# The view needs the GUI, which runs the commands and closes again. Single
# cells are too small to draw at this width, so placement is shown as
# density on a 4 um grid, with the lane registers highlighted in green and
# the through-bus stages in yellow.
set view [list gui::fit {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Instances/Macro" visible true}]
switch $kind {
  placement {
    lappend view \
      {gui::set_display_controls "Heat Maps/Placement Density" visible true} \
      {gui::set_heatmap Placement GridX 4} \
      {gui::set_heatmap Placement GridY 4} \
      {gui::set_heatmap Placement ShowLegend 1} \
      {gui::set_heatmap Placement rebuild} \
      {select -type Inst -name {gen_lane*} -highlight 0} \
      {select -type Inst -name {u_through_bus*} -highlight 1}
  }
  congestion {
    lappend view \
      {gui::set_display_controls "Heat Maps/Routing Congestion" visible true} \
      {gui::set_heatmap Routing ShowLegend 1} \
      {gui::set_heatmap Routing rebuild}
  }
  routing {
    # Signal wires on M2 to M7; the M8 and M9 supply mesh would hide them.
    lappend view {gui::set_display_controls "Layers/*" visible true} \
      {gui::set_display_controls "Nets/*" visible true} \
      {gui::set_display_controls "Shape Types/*" visible true} \
      {gui::set_display_controls "Nets/Power" visible false} \
      {gui::set_display_controls "Nets/Ground" visible false} \
      {gui::set_display_controls "Layers/M1" visible false}
  }
  default { error "picture: unknown kind $kind" }
}
lappend view "save_image -width 640 $::env(PICTURE_FILE)"
gui::show [join $view "; "] false
