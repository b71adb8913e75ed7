# Slice-placed registers against the sites that the slice placement gave them

source [file join [file dirname [info script]] common.tcl]
set stage $::env(CHECK_STAGE)
foreach file [list $flow_dir/$stage.odb $flow_dir/slice_sites.csv] {
  if {![file exists $file]} { puts "FAIL check_slice: $file is missing"; exit 1 }
}
load_stage $stage
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}

# Row height from the rows themselves
set row_height ""
foreach row [$block getRows] {
  set height [expr {[[$row getBBox] dy] / double($dbu)}]
  if {$row_height eq "" || $height < $row_height} { set row_height $height }
}
if {$row_height eq ""} { puts "FAIL check_slice: $stage has no rows"; exit 1 }

# Assigned sites
set sites {}
set handle [open $flow_dir/slice_sites.csv]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {[lindex $lines 0] ne "instance,x,y"} { puts "FAIL check_slice: slice_sites.csv has no header line"; exit 1 }
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  if {![regexp {^([^,]+),(-?[0-9.]+),(-?[0-9.]+)$} $line -> name x y]} {
    puts "FAIL check_slice: cannot read line $number of slice_sites.csv: '$line'"
    exit 1
  }
  dict set sites $name [list $x $y]
}
if {[dict size $sites] == 0} { puts "FAIL check_slice: slice_sites.csv lists no register"; exit 1 }

# Distance of each register from its site
# The distance is taken between origins, so a register that was only resized
# or flipped in its row counts as in place.
set moved 0
set far 0
set missing 0
set worst 0.0
set worst_name ""
set reports 0
dict for {name site} $sites {
  lassign $site site_x site_y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    if {[incr reports] <= 20} { puts "  missing: $name" }
    continue
  }
  lassign [$inst getLocation] x y
  set dx [expr {$x / double($dbu) - $site_x}]
  set dy [expr {$y / double($dbu) - $site_y}]
  set distance [expr {hypot($dx, $dy)}]
  if {$distance < 0.5 / $dbu} continue
  incr moved
  if {$distance > $worst} {
    set worst $distance
    set worst_name $name
  }
  if {$distance > $row_height + 0.5 / $dbu} {
    incr far
    if {[incr reports] <= 20} {
      puts [format "  %s moved %.3f um (%.3f, %.3f) from its site" $name $distance $dx $dy]
    }
  }
}

set summary [format "%s, %d registers, %d moved, %d more than one row (%.3f um) away, %d missing, worst %.3f um" \
  $stage [dict size $sites] $moved $far $row_height $missing $worst]
if {$worst_name ne ""} { append summary " ($worst_name)" }
if {$far || $missing} {
  puts "FAIL check_slice: $summary"
  exit 1
}
puts "PASS check_slice: $summary"
