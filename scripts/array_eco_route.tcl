set ::clock_tree_built 1
source scripts/load.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ROUTING THE REPAIRED TOP AGAIN
# The ECO's repair (array_eco.tcl) changes or moves thousands of cells. Their nets are not routed incrementally: the incremental global router had not finished 10,351 such nets after 45 minutes on one thread (run array-eco-1). Every signal and clock wire is removed instead and the whole top is routed again as the global and detailed route stages route it (on the second pass 9 minutes of global routing and 28 of detailed routing). The grid's special wires stay.
# With KEEP_CLOCK_WIRES set (the ECO stage's and the trim's re-routes), clock nets keep whatever wires they still have: the repair round removes the wires of the clock nets that it changed, and the rest are those that its balance and its hold repair were judged on.
set keep_clock [expr {[info exists ::env(KEEP_CLOCK_WIRES)] && $::env(KEEP_CLOCK_WIRES)}]
set removed 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {$keep_clock && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    incr kept
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco route: wires of $removed nets removed, $kept clock nets keep theirs"

# GLOBAL ROUTE, as the global route stage (array_global_route.tcl)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
pin_access
global_route -congestion_report_file $reports/[file rootname [file tail $::env(INPUT)]]_congestion.rpt -verbose
check_antennas

# DETAILED ROUTE, as the detailed route stage (array_route.tcl)
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/[file rootname [file tail $::env(INPUT)]]_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
if {![design_is_routed]} {
  error "the array has unrouted nets after the ECO"
}

# The ECO stage's database, or the trim's (OUTPUT).
write_db [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "$build/10_eco.odb"}]
