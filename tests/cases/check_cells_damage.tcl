# Damage planted in the loaded design for check-cells-bad: LVT, then RVT,
# cells swapped to their SLVT twins until SLVT holds 30% of the cells with
# a signal pin, just over the 28% limit.

set candidates {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} continue
  incr cells
  if {[regexp {_ASAP7_75t_SL$} [$master getName]]} { incr slvt; continue }
  if {[regexp {^(\w+)_ASAP7_75t_(L|R)$} [$master getName] -> base flavor]} {
    lappend candidates [list $flavor $inst $base]
  }
}
set swapped 0
foreach candidate [lsort -index 0 $candidates] {
  if {$slvt >= 0.30 * $cells} break
  lassign $candidate flavor inst base
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
  incr swapped
}
puts "check_cells_damage: $swapped cells swapped to SLVT, $slvt of $cells now SLVT"
