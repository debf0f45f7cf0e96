set ::clock_tree_built 1
source scripts/load.tcl
set block [ord::get_db_block]
set reports $build/reports
source scripts/array_eco_common.tcl

# DETAILED ROUTE OF THE TOUCH-UP
# The router can stop with DRT-1231 on a pin of a cell that did not change, once a new neighbour stands beside it (the seventh pass's trim, on u_bcast/g_column[1].launch_data[48]/SI, ten minutes in; the fifteenth pass's touch-up, on u_force_out/g_entry[8].value[21]/SE, eight minutes in). A failed detailed route leaves the database without most of its wires: the retry on the thirteenth pass, in the same session, began as a whole re-route (22,304 markers after its first pass, 231 at its end), and on the fifteenth pass so did one in a new session from the failed session's database. Each attempt therefore starts from the touch-up's unrouted database. The cells that earlier attempts named (CLEARED, one name a line) lose the wires of their nets first and are routed globally again; an attempt that stops on DRT-1231 adds its cell to that list and exits with status 3.
set cleared_cells {}
if {[file exists $::env(CLEARED)]} {
  set list [open $::env(CLEARED)]
  set cleared_cells [lsearch -all -inline -not [split [read $list] \n] {}]
  close $list
}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
if {[llength $cleared_cells] > 0} {
  start_incremental_route
  foreach name $cleared_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "touch-up detailed route: $name, named by an earlier attempt, is not in the database"
    }
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "touch-up detailed route: $cleared nets of $name lose their wires"
  }
  global_route -end_incremental
}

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
  if {[$inst getName] in $cleared_cells} {
    error "touch-up detailed route: DRT-1231 at $pin again after its cell's nets were cleared"
  }
  set list [open $::env(CLEARED) a]
  puts $list [$inst getName]
  close $list
  puts "touch-up detailed route: DRT-1231 at $pin; the next attempt clears the nets of [$inst getName] first"
  exit 3
}
require_no_markers touch-up $reports/10_touch_drc.rpt
check_antennas
if {![design_is_routed]} {
  error "the array has unrouted nets after the touch-up"
}

write_db $build/10_touch.odb
