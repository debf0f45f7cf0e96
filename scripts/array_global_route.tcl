set ::clock_tree_built 1
source scripts/load.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_in[*]]
set_false_path -setup -to [get_ports scan_out[*]]

# LAYERS
# Signals use M2 to M7 and cross the tiles on M6 and M7. The clock keeps to M4 and above. The broadcast and the forces of the west tiles pass over the SRAM row, which blocks M1 to M4, so M6 carries most of them: with the flow's 0.25 on every layer, M6 and M4 overflowed there by 1,455 edges, and with 0.05 on M6 and M7 and 0.15 on M4 and M5 by 23.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05

# The clock tree stage's latest tile clock pin, on placement estimates: the balance below follows no tile tap more than
# tile_margin over it (array_clock.tcl, balance_taps).
set_wire_rc -clock -layer M5
source scripts/array_clock.tcl
set tile_margin 25.0
set tile_ceiling [expr {[tcl::mathfunc::max {*}[dict values [tap_means [clock_arrivals placement] tile]]] + $tile_margin}]
puts [format "tile taps: ceiling %.1f ps (slow), the clock tree stage's latest plus %.1f ps" $tile_ceiling $tile_margin]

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
report_taps global_routing "global route"
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end -digits 1 > $reports/9_groute_${corner}_setup_ends_before_balance.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end -digits 1 > $reports/9_groute_${corner}_hold_ends_before_balance.txt
}
report_checks -scenes slow -path_delay max -fields {fanout cap slew} -digits 1 -group_path_count 3 > $reports/9_groute_worst_path_before_balance.txt

# CLOCK BALANCE ON ROUTED ESTIMATES
# The taps were balanced on placement estimates. With the wires routed, near tile taps are padded again to the latest tile clock pin and each spine tap is padded, or loses padding, to meet the tiles' flops. Only the clock nets that change are routed again.
global_route -start_incremental
# Placement estimates put the far columns' line late, so the clock tree stage padded the near tile taps; routed on the upper layers the far line is faster. Padding that leaves a tile tap later than the latest tile tap without padding comes out first.
set arrivals [clock_arrivals global_routing]
set tiles [tap_means $arrivals tile]
set unpadded {}
dict for {tap mean} $tiles {
  set driver [net_driver [[[$block findInst $tap] findITerm A] getNet]]
  if {$driver eq "" || ![string match *_pad_* [$driver getName]]} {
    lappend unpadded $mean
  }
}
set latest [expr {min([tcl::mathfunc::max {*}$unpadded], $tile_ceiling)}]
set taken 0
dict for {tap mean} $tiles {
  if {$mean > $latest + 8} {
    incr taken [undelay_pin [[$block findInst $tap] findITerm A] [expr {int(round(($mean - $latest) / 18.0))}]]
  }
}
puts [format "tile taps: latest without padding %.1f ps, %d padding buffers taken out" $latest $taken]
detailed_placement
balance_taps global_routing 8 4 groute 0 $tile_ceiling
global_route -end_incremental -congestion_report_file $reports/9_groute_balance_congestion.rpt
global_connect
estimate_parasitics -global_routing
report_corners "after balance"
report_taps global_routing "after balance"

# REPAIR ON ROUTED ESTIMATES
# Not done here: with routed estimates, repair_design over all 60,000 nets had not finished its first pass after 18 minutes (run array-groute-2), and hold repair under the incremental global router had not finished 2,332 endpoints after 20 minutes (run array-groute-3). The routed database is repaired in the ECO stage, on extracted parasitics.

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
