# SCAN SHIFT CLOCK
create_clock -name clk -period 4000 -waveform {0 2000} [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk rst_n stall bc_* sf_ready scan_en scan_in[*]}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# SCAN ENABLE AND CHAINS
set_input_delay {*}$core -max 1600 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 1600 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
set_input_delay {*}$core -max 1600 [get_ports {rst_n stall bc_* sf_ready}]
set_input_delay {*}$core -min 0 [get_ports {rst_n stall bc_* sf_ready}]
set_output_delay {*}$core -max 1600 [get_ports {pf_* sf_valid sf_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {pf_* sf_valid sf_data[*]}]
