# CORE CLOCK
create_clock -name clk -period 941 -waveform {0 470.5} [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST
# Scan shift is timed in its own mode, so the functional mode holds the enable low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk rst_n stall bc_* sf_ready scan_in[*]}]
set_load 4 [get_ports {pf_* sf_valid sf_data[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# RESET, STALL AND BROADCAST FROM THE SPINE
set_input_delay {*}$core -max 450 [get_ports {rst_n stall bc_* sf_ready}]
set_input_delay {*}$core -min 0 [get_ports {rst_n stall bc_* sf_ready}]

# PAIR AND STATIONARY FORCES TO THE ADDER TREE AND DRAIN
set_output_delay {*}$core -max 500 [get_ports {pf_* sf_valid sf_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {pf_* sf_valid sf_data[*]}]

# SCAN CHAINS
# The chains carry no data while scan_en is held low, but their ports keep the bounds of the spine's other ports.
set_input_delay {*}$core -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
