# kopje_rtc, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
# Both pins run at 10 ns in shift (Kopje-RTC interface, Clocks). As in functional mode, clk_axi is a pin clock in
# clk's phase, timed together with clk.
create_clock -name clk_axi -period 10000 [get_ports clk_axi]
# The same 35 to 100 ps pin window as in functional mode.
set_clock_latency -source -early 35 [get_clocks clk_axi]
set_clock_latency -source -late 100 [get_clocks clk_axi]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en is left free, so that its network to the scan flops, the clock gates and the SRAM enables is timed
# against its shift budget. The functional paths are timed at the shift clock with it.

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The tester gets 40% of the shift cycle on each side.
set budget [expr {0.4 * 10000}]
set core [at_mean_arrival clk]
set axi [at_mean_arrival clk_axi]

# Tile-in, from the L2 crossbar on the west edge
set tile_in [get_ports {tin*_valid tin*_data tin*_addr tin*_last}]
set_input_delay {*}$core -max $budget $tile_in
set_input_delay {*}$core -min 0 $tile_in
set_output_delay {*}$core -max $budget [get_ports tin*_ready]
set_output_delay {*}$core -min 0 [get_ports tin*_ready]

# Coded-out and metadata, to the memory controller on the east edge
set to_memory [get_ports {cout*_valid cout*_data cout*_addr cout*_last meta_valid meta_data meta_keep}]
set_output_delay {*}$core -max $budget $to_memory
set_output_delay {*}$core -min 0 $to_memory
set from_memory [get_ports {cout*_ready meta_ready}]
set_input_delay {*}$core -max $budget $from_memory
set_input_delay {*}$core -min 0 $from_memory

# AXI4-Lite, on the north edge
set axi_in [get_ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
set_input_delay {*}$axi -max $budget $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max $budget $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# Resets
set_input_delay {*}$core -max $budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$axi -max $budget [get_ports rst_axi_n]
set_input_delay {*}$axi -min 0 [get_ports rst_axi_n]

# Scan, with chains 0 to 7 on clk and chain 8 on clk_axi
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max $budget [get_ports {scan_in[8]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$axi -max $budget [get_ports {scan_out[8]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[8]}]
