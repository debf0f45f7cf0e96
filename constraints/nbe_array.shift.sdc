# SCAN SHIFT CLOCKS
# Both clock ports run at the shift rate with the divider bypassed outside the block, from the same time origin.
create_clock -name clk -period 4000 -waveform {0 2000} [get_ports clk]
create_clock -name cfg_clk -period 4000 -waveform {0 2000} [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their own delays are derated by 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# DRIVERS AND LOADS
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set core_inputs [get_ports {id_valid id_data[*] ld_valid ld_data[*] fo_ready}]
set core_outputs [get_ports {id_ready ld_ready fo_valid fo_data[*]}]
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat [get_ports {clk cfg_clk rst_n cfg_rst_n}] $test_inputs $core_inputs $axil_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# SCAN ENABLE, TEST MODE AND CHAINS
set_input_delay {*}$core -max 1600 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 1600 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS ON CLK
set_input_delay {*}$core -max 1600 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 1600 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI4-LITE ON CFG_CLK
set_input_delay {*}$config -max 1600 $axil_inputs
set_input_delay {*}$config -min 0 $axil_inputs
set_output_delay {*}$config -max 1600 $axil_outputs
set_output_delay {*}$config -min 0 $axil_outputs

# RESETS
# Both resets are asynchronous at the pins, so each gets a bound of one shift period and no hold check.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
