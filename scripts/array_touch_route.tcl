set ::clock_tree_built 1
source scripts/load.tcl
set block [ord::get_db_block]
set reports $build/reports
source scripts/array_eco_common.tcl

# DETAILED ROUTE OF THE TOUCH-UP
# The router can stop with DRT-1231 on a pin of a cell that did not change, once a new neighbour stands beside it (the seventh pass's trim, on u_bcast/g_column[1].launch_data[48]/SI, ten minutes in; the fifteenth pass's touch-up, on u_force_out/g_entry[8].value[21]/SE, eight minutes in). The nets of that cell then lose their wire, are routed globally again, and the database goes to a new session for the next attempt (RETRY), since a second detailed route in the session of the failed one routed far more than those nets.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_thread_count $::env(ROUTE_THREADS)
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/10_touch_drc.rpt -droute_end_iter 64 -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error "touch-up detailed route: $message"
  }
  # The database keeps the escapes of bus brackets in its names, as the router prints them.
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "touch-up detailed route: DRT-1231 names $pin, whose cell $inst_name is not in the database"
  }
  start_incremental_route
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  global_route -end_incremental
  write_db $::env(RETRY)
  puts "touch-up detailed route: DRT-1231 at $pin; $cleared nets of $inst_name lose their wires, next attempt from $::env(RETRY)"
  exit 3
}
require_no_markers touch-up $reports/10_touch_drc.rpt
check_antennas
if {![design_is_routed]} {
  error "the array has unrouted nets after the touch-up"
}

write_db $build/10_touch.odb
