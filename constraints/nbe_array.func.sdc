# CORE CLOCK
create_clock -name clk -period 941 -waveform {0 470.5} [get_ports clk]

# CONFIGURATION CLOCK
# cfg_clk is divided by two from clk outside the block and rises with it, so it starts at the same time origin and the two clocks are timed as related.
create_clock -name cfg_clk -period 1882 -waveform {0 941} [get_ports cfg_clk]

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

# TEST
# Scan shift is timed in its own mode, so the functional mode holds the enable low.
set_case_analysis 0 [get_ports scan_en]
# The functional mode uses the reset synchronizers, so the bypass is held off.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set id_inputs [get_ports {id_valid id_data[*]}]
set load_inputs [get_ports {ld_valid ld_data[*]}]
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat [get_ports {clk cfg_clk rst_n cfg_rst_n scan_in[*]}] $id_inputs $load_inputs [get_ports fo_ready] $axil_inputs]
set_load 4 [get_ports {id_ready ld_ready fo_valid fo_data[*] scan_out[*]}]
set_load 4 $axil_outputs
# The tiles' timing views were written with a BUFx4 driving each input, and their setup times do not follow the input slew, so the top keeps the slew at every pin well below the library's limit.
set_max_transition 150 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# NEIGHBOR-LIST ID STREAM
set_input_delay {*}$core -max 330 $id_inputs
set_input_delay {*}$core -min 0 $id_inputs
set_output_delay {*}$core -max 330 [get_ports id_ready]
set_output_delay {*}$core -min 0 [get_ports id_ready]

# ATOM LOAD
set_input_delay {*}$core -max 470 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max 470 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# FORCE OUTPUT
set_input_delay {*}$core -max 375 [get_ports fo_ready]
set_input_delay {*}$core -min 0 [get_ports fo_ready]
set_output_delay {*}$core -max 375 [get_ports {fo_valid fo_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {fo_valid fo_data[*]}]

# SCAN CHAINS
# The chains carry no data while scan_en is held low, but their ports keep a budget. Their pins are on the south edge, up to 304 um (the die margin and a tile row) from the chain ends at the spine, about 180 ps of repeated route at SS, so they take 150 ps less than the spine's edge ports.
set_input_delay {*}$core -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# AXI4-LITE ON CFG_CLK
set_input_delay {*}$config -max 1035 $axil_inputs
set_input_delay {*}$config -min 0 $axil_inputs
set_output_delay {*}$config -max 1035 $axil_outputs
set_output_delay {*}$config -min 0 $axil_outputs

# RESETS
# Both resets are asynchronous at the pins and reach only their synchronizers, so each gets a bound of one period of its own clock and no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1882 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
