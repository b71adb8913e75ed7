# Damage planted in the loaded design for check-slice-bad: one slice register
# moved three rows up, one moved by a single site (moved but within a row,
# so counted and not failed), and one removed.

set placed {}
set handle [open $flow_dir/slice_sites.csv]
gets $handle
while {[gets $handle line] >= 0} { lappend placed [lindex [split $line ,] 0] }
close $handle

set step 0
foreach name [lrange $placed 0 2] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  switch $step {
    0 { $inst setLocation $x [expr {$y + 3 * 270}] }
    1 { $inst setLocation [expr {$x + 54}] $y }
    2 { odb::dbInst_destroy $inst }
  }
  incr step
}
