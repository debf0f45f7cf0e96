set ::clock_tree_built 1
source scripts/load.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_propagated_clock [all_clocks]
if {[file exists flow/$::env(LEVEL)/constraints.tcl]} {
  source flow/$::env(LEVEL)/constraints.tcl
}
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

proc report_corners {stage} {
  foreach corner {slow fast} {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    }
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $stage $corner {*}$figures]
  }
}
report_corners "routed"

# REPAIR ON EXTRACTED PARASITICS
# The repairs see the routed wires. Cells that change or move lose their nets' wiring, and only those nets are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells changed or moved, [llength $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/10_eco_congestion.rpt
global_connect

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/10_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "the design has unrouted nets after the repair"
}

write_db $build/10_eco.odb
