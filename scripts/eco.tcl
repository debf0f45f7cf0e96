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
# The repairs see the routed wires, with a setup margin of 20 ps, since the sign-off's own extraction read 9 ps less slack than this stage on the tile (run tile-eco-4). A threshold-voltage swap keeps a cell's footprint and pins, so it needs no new routing and is tried first. Only if setup or hold still fails are cells resized, moved or added, and then the nets of every cell that changed or moved lose their wiring and are routed again.
proc worst {side} {
  return [tcl::mathfunc::min {*}[lmap corner {slow fast} {sta::time_sta_ui [sta::worst_slack_scene $corner $side]}]]
}
# The resizer reports every change to the global router, which must be running for it.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
global_route -start_incremental
repair_timing -setup -sequence vt_swap -match_cell_footprint -repair_tns 100 -setup_margin 20
report_corners "after threshold swaps"

if {[worst max] < 0 || [worst min] < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 15
  detailed_placement
  check_placement -verbose

  # A swap to another threshold voltage of the same cell at the same place keeps its wiring.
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
    error "the design has unrouted nets after the repair"
  }
} elseif {![design_is_routed]} {
  # The global router drops the wiring of every net whose cells the resizer touched, swaps too, so those nets are routed again.
  global_route -end_incremental -congestion_report_file $reports/10_eco_congestion.rpt
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $reports/10_eco_drc.rpt -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    error "the design has unrouted nets after the threshold swaps"
  }
  puts "eco: threshold swaps only, their nets routed again"
}

write_db $build/10_eco.odb
