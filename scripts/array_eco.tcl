set ::clock_tree_built 1
source scripts/load.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_propagated_clock [all_clocks]
source flow/nbe_array/constraints.tcl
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
proc slew_violations {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  return [regexp -all {\(VIOLATED\)} $text]
}
report_corners "routed"
set slew_misses [slew_violations]
puts "routed: $slew_misses pins over the slew limit"

# REPAIR ON EXTRACTED PARASITICS
# As the tile's ECO stage (eco.tcl), with the electrical repair first: the top's long nets across the spine and over the SRAM row are where routed slew can exceed the estimates. The resizer reports every change to the global router, which must be running for it. Every net of a cell that was added, resized or moved loses its wiring and is routed again; a threshold swap keeps the footprint and pins, so its nets keep their wires.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
# The electrical repair runs only where routed slew misses: over all nets under the incremental router it had not finished a pass in 18 minutes (array-groute-2).
if {$slew_misses > 0} {
  repair_design -slew_margin 10
}
repair_timing -setup -repair_tns 100 -setup_margin 20 -skip_buffer_removal
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
report_corners "after repair"

proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [list [[$inst getMaster] getName] {*}[$inst getLocation]] master x y
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] old_master old_x old_y
  if {[footprint $master] ne [footprint $old_master] || $x != $old_x || $y != $old_y} {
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

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/10_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "the array has unrouted nets after the repair"
}

write_db $build/10_eco.odb
