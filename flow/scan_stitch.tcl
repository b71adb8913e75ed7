# Scan stitching by location, one clock domain a chain

source [file join [file dirname [info script]] common.tcl]
load_stage global_place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Flops by clock domain
set domain_flops {clk {} hclk {}}
set by_name {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk hclk}} { error "scan_stitch: [$inst getName] is clocked from '$clock'" }
  dict lappend domain_flops $clock $inst
  regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} base
  dict set by_name $base $inst
}

# Second stage of each synchronizer, keyed by its first stage
# The second stage always follows the first in a chain, so a first stage
# feeds only its own second stage and no chain ends on it.
lassign $synchronizer_stages first_name second_name
set second_of {}
set seconds {}
dict for {base inst} $by_name {
  if {[string range $base end-[string length $first_name] end] ne ".$first_name"} continue
  set partner [string range $base 0 end-[string length $first_name]]$second_name
  if {![dict exists $by_name $partner]} { error "scan_stitch: $base has no second stage $partner" }
  dict set second_of $inst [dict get $by_name $partner]
  dict set seconds [dict get $by_name $partner] 1
}

# Serpentine order: bands of about ten rows, alternating direction
set core [$block getCoreArea]
set band_height [expr {10 * 270}]
proc serpentine {flops} {
  global core band_height second_of seconds
  set keyed {}
  foreach inst $flops {
    if {[dict exists $seconds $inst]} continue
    lassign [$inst getLocation] x y
    set band [expr {($y - [$core yMin]) / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    lappend order $inst
    if {[dict exists $second_of $inst]} { lappend order [dict get $second_of $inst] }
  }
  return $order
}

# Chains
# Balanced cuts, moved one flop on where a cut would split a synchronizer.
# The hclk flops form the last chain. SDFH shifts through QN, so every stage
# inverts the shifted data.
set chains {}
set core_order [serpentine [dict get $domain_flops clk]]
set core_chains [expr {$chain_count - 1}]
set size [expr {int(ceil([llength $core_order] / double($core_chains)))}]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {min($start + $size, [llength $core_order]) - 1}]
  if {$end >= $start && [dict exists $second_of [lindex $core_order $end]]} { incr end }
  lappend chains [lrange $core_order $start $end]
  set start [expr {$end + 1}]
}
if {$start < [llength $core_order]} { error "scan_stitch: [expr {[llength $core_order] - $start}] clk flops left over" }
lappend chains [serpentine [dict get $domain_flops hclk]]

foreach chain $chains {
  if {[llength $chain] > $scan_chain_limit} {
    error "scan_stitch: a chain of [llength $chain] flops exceeds $scan_chain_limit; raise SCAN_CHAINS"
  }
}

# Connections
# scan_out is tied low in the RTL, so each port leaves its tie net first.
set tie_nets {}
set report [open $flow_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan_stitch: no scan ports for chain $index" }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  set tie [$scan_out getNet]
  if {$tie ne "NULL"} {
    $scan_out disconnect
    dict set tie_nets [$tie getName] $tie
  }
  $scan_out connect $net
  set clock [expr {$index == $chain_count - 1 ? "hclk" : "clk"}]
  puts $report "chain $index $clock [llength $chain]"
  foreach inst $chain { puts $report "  [$inst getName]" }
  incr index
}
close $report

# Tie cells left without loads
dict for {name net} $tie_nets {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}

set lengths [lmap chain $chains {llength $chain}]
puts "scan_stitch: [llength $chains] chains, lengths $lengths"
report_to scan_stitch.txt {
  puts "chains: [llength $chains]"
  puts "flops per chain: $lengths"
  puts "synchronizer pairs kept together: [dict size $second_of]"
}

save_stage scan_stitch
