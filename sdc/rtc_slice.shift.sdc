# rtc_slice, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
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
# The SRAM views are typical-only, so they get 10% where the kit's cells get 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The tester gets 40% of the shift cycle on each side.
set budget [expr {0.4 * 10000}]
set outside [at_mean_arrival clk]

# Tile-in
set tile_in [get_ports {tin_valid tin_data tin_addr tin_last tin_drop}]
set_input_delay {*}$outside -max $budget $tile_in
set_input_delay {*}$outside -min 0 $tile_in
set_output_delay {*}$outside -max $budget [get_ports tin_credit]
set_output_delay {*}$outside -min 0 [get_ports tin_credit]

# Coded-out
set coded_out [get_ports {cout_valid cout_data cout_addr cout_last}]
set_output_delay {*}$outside -max $budget $coded_out
set_output_delay {*}$outside -min 0 $coded_out
set_input_delay {*}$outside -max $budget [get_ports cout_credit]
set_input_delay {*}$outside -min 0 [get_ports cout_credit]

# Metadata
set metadata [get_ports {meta_valid meta_data}]
set_output_delay {*}$outside -max $budget $metadata
set_output_delay {*}$outside -min 0 $metadata
set_input_delay {*}$outside -max $budget [get_ports meta_credit]
set_input_delay {*}$outside -min 0 [get_ports meta_credit]

# Configuration and status
set config [get_ports cfg_*]
set_input_delay {*}$outside -max $budget $config
set_input_delay {*}$outside -min 0 $config
set status [get_ports stat_*]
set_output_delay {*}$outside -max $budget $status
set_output_delay {*}$outside -min 0 $status

# Reset and scan
set control_in [get_ports {rst_n scan_en scan_in}]
set_input_delay {*}$outside -max $budget $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max $budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
