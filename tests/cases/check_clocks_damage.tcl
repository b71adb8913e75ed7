# Damage planted in the loaded design for check-clocks-bad: one clk register
# with its clock pin left open, and another fed straight from the clk port.

set port_net [[$block findBTerm clk] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] \
      && [clock_port [[$inst findITerm CLK] getNet]] eq "clk"} {
    lappend flops $inst
    if {[llength $flops] == 2} break
  }
}
lassign $flops open_flop direct_flop
[$open_flop findITerm CLK] disconnect
[$direct_flop findITerm CLK] disconnect
[$direct_flop findITerm CLK] connect $port_net
puts "check_clocks_damage: [$open_flop getName] has no clock, [$direct_flop getName] hangs on the clk port"
