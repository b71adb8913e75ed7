# pqs functional mode (scan_en 0, test_mode 0); times in ps, loads in fF

# Clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan and test controls are static in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Selects the synchronized resets over the reset ports.
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views are typical only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# Queries
set_input_delay {*}$core -max 355 [get_ports {query_valid query_data*}]
set_input_delay {*}$core -min 0 [get_ports {query_valid query_data*}]
set_output_delay {*}$core -max 355 [get_ports query_ready]
set_output_delay {*}$core -min 0 [get_ports query_ready]

# Results
set_input_delay {*}$core -max 400 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]
set_output_delay {*}$core -max 400 [get_ports {result_valid result_data* result_index* result_last}]
set_output_delay {*}$core -min 0 [get_ports {result_valid result_data* result_index* result_last}]

# Slab requests and refill
set_input_delay {*}$core -max 445 [get_ports {slab_request_ready slab_refill_valid slab_refill_data*}]
set_input_delay {*}$core -min 0 [get_ports {slab_request_ready slab_refill_valid slab_refill_data*}]
set_output_delay {*}$core -max 445 [get_ports {slab_request_valid slab_request_page* slab_refill_ready}]
set_output_delay {*}$core -min 0 [get_ports {slab_request_valid slab_request_page* slab_refill_ready}]

# Through bus
set_input_delay {*}$core -max 445 [get_ports {through_in_valid through_in_data*}]
set_input_delay {*}$core -min 0 [get_ports {through_in_valid through_in_data*}]
set_output_delay {*}$core -max 445 [get_ports {through_out_valid through_out_data*}]
set_output_delay {*}$core -min 0 [get_ports {through_out_valid through_out_data*}]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$bus -max 1000 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max 1000 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# Scan ports
# The last chain holds the hclk flops, so its ports are timed on hclk. Scan
# ports keep 30% of the period here, as in the test modes.
set bus_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $bus_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 267 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 267 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$bus -max 750 [get_ports "scan_in\[$bus_chain\]"]
set_input_delay {*}$bus -min 0 [get_ports "scan_in\[$bus_chain\]"]
set_output_delay {*}$bus -max 750 [get_ports "scan_out\[$bus_chain\]"]
set_output_delay {*}$bus -min 0 [get_ports "scan_out\[$bus_chain\]"]

# Resets
# rst_n and hresetn are asynchronous and reach only the first flop of their
# reset synchronizers. A zero input delay gives each path a start point, and
# the bounds below replace its clock relation.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
# One clk period bounds rst_n.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# One hclk period bounds hresetn.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
# An asynchronous reset has no hold relation to hclk.
set_false_path -hold -from [get_ports hresetn]

# Configuration handshake, hclk to clk
# Synthesis names each hclk register after the unit port it drives. On the
# clk side they reach only the request synchronizer and the capture
# registers (u_config.capture_*).
set bus_to_core [get_cells {u_ahb_slave.config_*}]
# The capture registers load the held address, data and direction once the
# request has passed its two-flop synchronizer, and those stay stable while
# the request is up. One clk period bounds the crossing.
set_max_delay 889 -ignore_clock_latency -from $bus_to_core -to [get_clocks clk]
# clk and hclk are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from $bus_to_core -to [get_clocks clk]

# Configuration handshake and core reset state, clk to hclk
# Synthesis names each register after the unit port it drives.
set core_to_bus [get_cells {u_config.config_* u_config.core_in_reset*}]
# The acknowledge and the core reset state pass two-flop synchronizers, and
# the read data and error stay held until the acknowledge falls, so the hclk
# side samples them at least one hclk period after they settle. One hclk period
# bounds the crossing.
set_max_delay 2500 -ignore_clock_latency -from $core_to_bus -to [get_clocks hclk]
# clk and hclk are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from $core_to_bus -to [get_clocks hclk]
