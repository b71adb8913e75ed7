# Damage planted in the loaded design and settings for check-floorplan-bad;
# each step must raise its own FAIL topic.

# utilization and outline: a flow that shrinks the core to 189.00 x 151.20 um
set core_size {189.00 151.20}

# keep_out: a 2 um halo, which the rows cut at 1 um then enter
set macro_halo 2.0

# orientation: a west bank of a pair turned back to R0, its pins facing away
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY" && [string match *gen_bank* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# pin_side: through_in_data[7] moved to the north edge on M5
set bterm [$block findBTerm "through_in_data\[7\]"]
set old_pin [lindex [$bterm getBPins] 0]
set die_box [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M5]
odb::dbBPin_destroy $old_pin
set new_pin [odb::dbBPin_create $bterm]
set middle [expr {([$die_box xMin] + [$die_box xMax]) / 2}]
odb::dbBox_create $new_pin $layer [expr {$middle - 12}] [expr {[$die_box yMax] - 100}] [expr {$middle + 12}] [$die_box yMax]
$new_pin setPlacementStatus PLACED

# routing_layers: signals allowed up to M8
set signal_layers {M2 M8}

# chain: the scan input of one flop in chain 3 left open
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach step {1 2 3 4 5} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set flop [$iterm getInst] }
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
