set ::clock_tree_built 1
source scripts/load.tcl
set reports $build/reports
file mkdir $reports
set_thread_count $::env(ROUTE_THREADS)

# DETAILED ROUTE
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
detailed_route -output_drc $reports/10_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
if {![design_is_routed]} {
  error "the array has unrouted nets"
}

write_db $build/10_route.odb
