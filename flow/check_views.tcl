# Hand-off views: read them, link two instances of pqs, compare the pins

set views_dir $::env(CHECK_VIEWS_DIR)
set work_dir $::env(CHECK_OUT)
set platform_dir $::env(PLATFORM_DIR)
set failures 0

proc fail {topic message} {
  global failures
  incr failures
  puts "FAIL $topic: $message"
}

# Reads
# A read that stops with an error counts as a failure, and the check goes on
# so that one run lists every fault.
proc read_view {args} {
  if {[catch {{*}$args} message]} {
    fail read "[lindex $args 0] [lindex $args end]: $message"
  }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_view read_lef $views_dir/pqs.lef
define_corners slow fast
read_view read_liberty -corner slow $views_dir/pqs_ss.lib
read_view read_liberty -corner fast $views_dir/pqs_ff.lib

# Ports of the final netlist
# write_verilog declares one port a line, a bus with its range.
set netlist_ports {}
set file [open $views_dir/pqs.v]
set text [read $file]
close $file
set header [string range $text 0 [string first endmodule $text]]
set pattern {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;}
foreach {line direction msb lsb name} [regexp -all -inline -line $pattern $header] {
  if {$msb eq ""} {
    dict set netlist_ports $name $direction
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set netlist_ports "$name\[$bit\]" $direction
    }
  }
}
set declared [regexp -all -line {^\s*(input|output|inout)\s} $header]
set parsed [llength [regexp -all -inline -line $pattern $header]]
if {$declared == 0 || $parsed != 5 * $declared} {
  fail netlist "$declared port declarations in pqs.v, [expr {$parsed / 5}] parsed"
}

proc compare_pins {view pins} {
  global netlist_ports
  dict for {name direction} $netlist_ports {
    if {![dict exists $pins $name]} {
      fail pins "$view has no pin $name"
    } elseif {[dict get $pins $name] ne $direction} {
      fail pins "$view has $name as [dict get $pins $name], the netlist as $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $netlist_ports $name]} { fail pins "$view has pin $name, which the netlist lacks" }
  }
  puts "  $view: [dict size $pins] signal pins"
}

# Abstract pins
# The supply pins are checked apart, since the netlist has no supply ports.
set master [[ord::get_db] findMaster pqs]
if {$master eq "NULL"} {
  fail read "pqs.lef defines no macro pqs"
} else {
  set lef_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict lappend supplies [$mterm getName] $type [[$box getTechLayer] getName] }
      }
      continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  compare_pins pqs.lef $lef_pins
  foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} {
      fail supply "pqs.lef has no supply pin $name"
    } elseif {[lsort -unique [dict get $supplies $name]] ne [lsort [list M9 $type]]} {
      fail supply "$name in pqs.lef is [lsort -unique [dict get $supplies $name]], not $type on M9"
    }
  }
}

# Liberty pins, bus members by bit
foreach library {pqs_ss pqs_ff} {
  set liberty [sta::find_liberty $library]
  if {$liberty eq "NULL" || $liberty eq ""} {
    fail read "no library $library"
    continue
  }
  set cell [$liberty find_liberty_cell pqs]
  if {$cell eq "NULL" || $cell eq ""} {
    fail read "$library has no cell pqs"
    continue
  }
  set liberty_pins {}
  set liberty_supplies {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction in {power ground}} {
      dict set liberty_supplies [get_name $port] $direction
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} { dict set liberty_pins [get_name [$members next]] $direction }
      $members finish
    } else {
      dict set liberty_pins [get_name $port] $direction
    }
  }
  $ports finish
  compare_pins $library.lib $liberty_pins
  if {$liberty_supplies ne {VDD power VSS ground} && $liberty_supplies ne {VSS ground VDD power}} {
    fail supply "$library.lib has the supply pins {$liberty_supplies}, not VDD power and VSS ground"
  }
}

# Two instances
# The through bus runs from the west instance into the east one, so the
# link also uses bus ports in both directions.
file mkdir $work_dir
set top $work_dir/pqs_pair.v
set file [open $top w]
puts $file "module pqs_pair (clk, rst_n, hclk, hresetn, through_in_valid, through_in_data, through_out_valid, through_out_data);
  input clk, rst_n, hclk, hresetn, through_in_valid;
  input \[511:0\] through_in_data;
  output through_out_valid;
  output \[511:0\] through_out_data;
  wire middle_valid;
  wire \[511:0\] middle_data;
  pqs u_west (.clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .through_in_valid(through_in_valid), .through_in_data(through_in_data),
    .through_out_valid(middle_valid), .through_out_data(middle_data));
  pqs u_east (.clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .through_in_valid(middle_valid), .through_in_data(middle_data),
    .through_out_valid(through_out_valid), .through_out_data(through_out_data));
endmodule"
close $file

if {[catch {read_verilog $top; link_design pqs_pair} message]} {
  fail link "pqs_pair: $message"
} else {
  set linked 0
  foreach name {u_west u_east} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      fail link "$name is missing from the linked design"
      continue
    }
    if {[[$inst getMaster] getName] ne "pqs" || ![[$inst getMaster] isBlock]} {
      fail link "$name is [[$inst getMaster] getName], not the block pqs"
      continue
    }
    if {[llength [get_lib_cells -quiet -of_objects [get_cells $name]]] == 0} {
      fail link "$name has no timing view"
      continue
    }
    incr linked
  }
  puts "  pqs_pair: $linked instances of pqs linked"

  # Hop between the instances
  # Zero wire between them, so these figures only show that the arcs join.
  if {$linked == 2} {
    create_clock -name clk -period 889 [get_ports clk]
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
      set path [lindex [find_timing_paths -corner $corner -path_delay max -through [get_nets middle_data*]] 0]
      set setup [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
      set path [lindex [find_timing_paths -corner $corner -path_delay min -through [get_nets middle_data*]] 0]
      set hold [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
      puts "  through-bus hop at $corner: setup slack $setup ps, hold slack $hold ps"
      if {$setup eq "none" || $hold eq "none"} { fail arcs "the through-bus hop has no timed path at $corner" }
    }
  }
}

if {$failures} {
  puts "FAIL views: $failures faults"
  exit 1
}
puts "PASS views: [dict size $netlist_ports] ports of pqs.v in pqs.lef, pqs_ss.lib and pqs_ff.lib, two instances linked"
