# Scan swap of every DFFHQN to the SDFH of its drive and flavor

source [file join [file dirname [info script]] common.tcl]
load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# scan_replace crashes on ASAP7, so the swap is done in odb. SDFH has QN only,
# like DFFHQN, so D, CLK and QN keep their nets. SI stays open until the
# chains are stitched after global placement.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} { error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]" }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

global_connect
puts "scan_swap: $swapped flops swapped"
report_to scan_swap.txt {
  puts "$swapped flops swapped to SDFH"
}

save_stage scan_swap
