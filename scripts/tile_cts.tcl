source scripts/load.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# CLOCK WIRES
# The platform estimates clock wires at the resistance of the lower layers. The tree is routed high, so it is estimated on M5.
set_wire_rc -clock -layer M5

# CLOCK TREE
# The tree's nets get no non-default rule, because timing repair after a tree built with one stopped with ODB-0445.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# CONSTRAINTS AGAINST THE TREE
# Port delays now count from the mean clock arrival at the registers. The test ports are set again as in the load step.
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach port [get_ports -quiet {scan_en test_mode}] {
  unset_case_analysis $port
}
set test_inputs [get_ports -quiet {scan_en test_mode scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_port_budget $test_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $test_inputs
set_output_delay {*}[at_mean_arrival clk] -max $scan_port_budget [get_ports scan_out[*]]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out[*]]
set_false_path -setup -from [get_ports -quiet {scan_en test_mode}]
set_propagated_clock [all_clocks]

proc report_corners {stage} {
  foreach corner {slow fast} {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    }
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $stage $corner {*}$figures]
  }
}
estimate_parasitics -placement
report_corners "after tree"

# TIMING REPAIR
# Setup is repaired at both corners first, then hold with a margin of 20 ps, which the scan chains need most. With 10 ps, one fast-corner path was 0.6 ps short at sign-off (tile-route-1); with 15 ps, 3.8 ps were left (tile-route-2), less than the 4 to 6 ps by which a block's hold reads worse in flat timing.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners "after repair"

# REPORTS
report_clock_skew
report_clock_latency -clock clk > $reports/8_cts_latency.txt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end -digits 1 > $reports/8_cts_${corner}_setup_ends.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end -digits 1 > $reports/8_cts_${corner}_hold_ends.txt
}
report_checks -scenes slow -path_delay max -fields {fanout cap slew} -digits 1 > $reports/8_cts_worst_path.txt
report_design_area

write_db $build/8_cts.odb
