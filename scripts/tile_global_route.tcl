set ::clock_tree_built 1
source scripts/load.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_propagated_clock [all_clocks]

# LAYERS
# Signals and the clock stay on M2 to M5, the tile's limit, so the array routes over the tile on M6 and M7. The clock keeps to M4 and M5.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $reports/9_groute_congestion.rpt -verbose
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing

proc report_corners {stage} {
  foreach corner {slow fast} {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    }
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $stage $corner {*}$figures]
  }
}
report_corners "global route"

# REPAIR ON ROUTED ESTIMATES
# Only the nets that repair or legalization change are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_groute_congestion_repair.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_corners "after repair"

# ANTENNAS
# The ASAP7 technology LEF states no antenna rule, so there is nothing to repair.
check_antennas

# REPORTS
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end -digits 1 > $reports/9_groute_${corner}_setup_ends.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end -digits 1 > $reports/9_groute_${corner}_hold_ends.txt
}
report_checks -scenes slow -path_delay max -fields {fanout cap slew} -digits 1 > $reports/9_groute_worst_path.txt
report_design_area

write_db $build/9_groute.odb
