# Power grid

source [file join [file dirname [info script]] common.tcl]
load_stage floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_width M5] -spacing 0.072 \
  -pitch [dict get $strap_pitch M5] -offset [dict get $strap_offset M5]

# M8 pitch from the core height
# A pair is VSS then VDD 2.6 um above it. With the first VSS strap at the
# offset above the lower core edge, a whole number of pitches over the height
# less two offsets and one pair puts the last VDD strap as far below the upper
# edge, so both edges keep a strap of each net within 3.2 um. We take the
# fewest pitches that stay under the settings' pitch, rounded down to 1 nm.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_height [expr {[[[ord::get_db_block] getCoreArea] dy] / double($dbu)}]
set m8_offset [dict get $strap_offset M8]
set m8_span [expr {$core_height - 2 * $m8_offset - 2.0 - [dict get $strap_width M8]}]
set m8_count [expr {int(ceil($m8_span / [dict get $strap_pitch M8] - 1e-9))}]
set m8_pitch [expr {floor(1000.0 * $m8_span / $m8_count) / 1000.0}]
puts [format "pdn: M8 pitch %.3f um, %d pitches over a %.2f um core" $m8_pitch $m8_count $core_height]
add_pdn_stripe -grid core -layer M8 -width [dict get $strap_width M8] -spacing 2.0 \
  -pitch $m8_pitch -offset $m8_offset

add_pdn_stripe -grid core -layer M9 -width [dict get $strap_width M9] -spacing 2.0 \
  -pitch [dict get $strap_pitch M9] -offset [dict get $strap_offset M9]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M5 to M8 stacks leave M6 and M7 to signals apart from their landing
# pads. Cut pitches keep the V6 and V8 arrays at the kit's spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# M5 straps cross each SRAM's M4 supply stripes and rise to M8 only where
# the M8 straps cross, so M6 between those rows stays free for the through bus.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -spacing 0.072 \
  -pitch $sram_strap_pitch -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078

pdngen

report_to pdn.txt {
  foreach net {VDD VSS} {
    check_power_grid -net $net
    puts "$net: grid connected"
  }
}

save_stage pdn
