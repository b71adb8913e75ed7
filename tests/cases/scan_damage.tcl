# Damage planted in the loaded design for scan-shift-bad: the hclk chain's
# output moved onto the first stage of a synchronizer in its own domain.

set chain [expr {[llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]] - 1}]
set first ""
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[string match {*.stage_q\[0\]*} $plain] && [clock_port [[$inst findITerm CLK] getNet]] eq "hclk"} {
    set first $inst
    break
  }
}
if {$first eq ""} { error "scan_damage: no hclk synchronizer found" }
set scan_out [$block findBTerm "scan_out\[$chain\]"]
$scan_out disconnect
$scan_out connect [[$first findITerm QN] getNet]
puts "scan_damage: scan_out\[$chain\] now follows [$first getName]"
