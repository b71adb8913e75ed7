# pqs flow settings, by stage; lengths in um

# Libraries
set vt_flavors {LVT RVT SLVT}
set site_name asap7sc7p5t

# Floorplan
# The outline is fixed at the RTL freeze: 150 steps of 1.35 by 1.08 um keep
# 5:4 on the site and row grid.
set core_size {202.50 162.00}
set core_margin {2.7 2.16}
set macro_halo 1.0
# At 14 um the mouths of the lower bank channels kept six global-route
# overflows in the 1.1 outline, and repair on the global route then
# crawled (route-9a), so the channels take the 16 um that the plan allows.
set bank_channel_width 16.0
# The two bank rows stand two halos apart, so the pins along a bank's lower
# edge keep their spacing to the bank below.
set bank_row_gap 2.016
set queue_channel_width 10.0
set tap_distance 25
# Bank slots as {row column}: row 0 is the north row, columns run west to
# east. Banks 0 to 3 share the west channel and 4 to 7 the east one.
set bank_slots {
  0 {0 0} 1 {0 1} 2 {1 0} 3 {1 1}
  4 {0 2} 5 {0 3} 6 {1 2} 7 {1 3}
}

# Pins
set pin_layer_west_east M4
set pin_layer_north_south M5
# South edge groups, as fractions of the die width from the west
set south_pin_groups {
  {0.04 0.30} {query_*}
  {0.34 0.62} {result_*}
  {0.66 0.97} {clk rst_n hclk hresetn ahb_* scan_* test_mode}
}
set north_pins {slab_request_* slab_refill_*}

# Power grid
set rail_width 0.018
# M8 straps stay under 0.64 um, because each M5 to M8 stack leaves M6 pads
# as tall as the M8 strap is wide (M6.W.2). M5 at 5.4 um feeds the rails in
# the bank channels too.
set strap_width {M5 0.12 M8 0.6 M9 1.6}
set strap_pitch {M5 5.4 M8 10.8 M9 10.8}
# The M8 pitch is the largest up to 10.8 um that fits a whole number of
# pitches between the first pair and the upper core edge (flow/pdn.tcl), so
# the offset puts a strap within 0.6 um of each core edge, one net at the
# bottom and the other at the top, and the other net 3.16 um in.
set strap_offset {M5 0.3 M8 0.86 M9 4.0}
# SRAM straps stay under the 0.48 um that M5.W.2 allows.
set sram_strap_width 0.408
set sram_strap_pitch 4.0
set supply_pin_layer M9

# Scan
set scan_chain_limit 500
# Synchronizer stages, as the last name part of the first and second flop
set synchronizer_stages {{stage_q[0]} {stage_q[1]}}

# Placement
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_L
set through_hop_driver INVx8_ASAP7_75t_L

# Routing
set signal_layers {M2 M7}
set route_layer_adjustment 0.25
set clock_layers {M4 M7}
