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

# CLOCK ON EXTRACTED PARASITICS
# The tree was balanced on global-route estimates. Extracted, the routed top of array-route-4 had the configuration clock's registers 122 ps later than the core clock's at SS (means over each clock's register pins in run signoff_array_5), which cost the table writes from the configuration registers into the parameter SRAMs 89 ps of setup and gave the core-to-configuration paths their hold misses; one leaf of 14 registers of the neighbor-list input and the atom store, whose buffer stood away from them, had 155.7 ps of slew at their clock pins at TT (limit 60 ps), and the port registers on it stood 48.6 ps from the mean at FF (limit 47.05 ps). The balance of the global route stage (array_clock.tcl, balance_taps) is run again here on the extracted wires, leaves included. The shared procedures measure on the extracted parasitics as they stand. Nets that the balance adds or changes have no extracted parasitics and are timed without wire; the whole top is routed and extracted again after this stage.
source scripts/array_clock.tcl
report_taps extracted "routed"

# A register leaf whose clock pins see more than leaf_slew (ps, slow corner) of slew gets a buffer of its own at the centre of its pins when its driver stands more than leaf_reach (um) from that centre, or a larger driver when it does not. Leaves that drive tiles or SRAMs are left as they are. The buffer makes its leaf later: on array-final-5 the five port registers of that leaf stood 53.5 ps after the mean clock arrival (limit 47.05 ps, run signoff_array_6), and the balance below had no delay to take out ahead of them.
set leaf_slew 75.0
set leaf_reach 20.0
set far_leaves 0
set sized_leaves 0
# Leaves are found from the register clock pins: the database's net names and the timer's differ in their escapes.
set insts_by_name [dict create]
foreach inst [$block getInsts] {
  dict set insts_by_name [string map {\\ ""} [$inst getName]] $inst
}
set leaf_slews [dict create]
foreach pin [all_registers -clock_pins] {
  set name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
  if {![dict exists $insts_by_name $name]} {
    error "register $name is not in the database"
  }
  set inst [dict get $insts_by_name $name]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set slew [get_property $pin slew_max]
  if {![dict exists $leaf_slews $net] || [dict get $leaf_slews $net] < $slew} {
    dict set leaf_slews $net $slew
  }
}
dict for {net worst} $leaf_slews {
  set name [$net getName]
  set loads [input_loads $net]
  set registers 1
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set registers 0
    }
  }
  set driver [net_driver $net]
  if {!$registers || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {$worst <= $leaf_slew} continue
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $loads {pin_x $iterm}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap iterm $loads {pin_y $iterm}]] / [llength $loads]}]
  set reach [ord::dbu_to_microns [expr {abs([pin_x [$driver findITerm Y]] - $x) + abs([pin_y [$driver findITerm Y]] - $y)}]]
  if {$reach > $leaf_reach} {
    set new_net [clock_buffer [$net getName]_near BUFx12f_ASAP7_75t_L $net $x $y]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $new_net
    }
    incr far_leaves
    puts [format "clock leaf %s: %.1f ps of slew, driver %.1f um from its %d pins; buffer added at their centre" $name $worst $reach [llength $loads]]
  } else {
    $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    incr sized_leaves
    puts [format "clock leaf %s: %.1f ps of slew, driver %.1f um from its %d pins; driver sized up" $name $worst $reach [llength $loads]]
  }
}
puts "clock leaves: $far_leaves buffers added, $sized_leaves drivers sized up"
detailed_placement
balance_taps extracted 8 4 eco 1
report_taps extracted "after balance"
report_corners "after clock balance"

# SCAN OUTPUTS
# The scan stage of array-route-4 left the scan outputs' port buffers where the ports had been (scan_outputs.tcl): they are taken out and each chain end is buffered again along its way. The resizer cannot do this itself, since it times a changed net without wire; the new nets are extracted after the re-route.
source scripts/scan_outputs.tcl
buffer_scan_outputs 60
detailed_placement
report_corners "after scan outputs"

# HOLD BUFFERS ON SETUP MISSES
# Hold buffers were put in at the clock tree stage against placement estimates of the clock, which had the west line and the configuration clock late. Routed and extracted, some of them stand on paths that now miss setup: nine on each of the atom-load inputs that missed by up to 128.9 ps at SS (run signoff_array_5). Those on paths that miss setup are taken out, and the hold repair below puts back what the extracted clock needs.
set hold_buffers {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[regexp {^((.*/)?hold[0-9]+)/Y$} [get_full_name $pin] -> inst]} {
      lappend hold_buffers $inst
    }
  }
}
set hold_buffers [lsort -unique $hold_buffers]
puts "hold buffers on paths that miss setup: [llength $hold_buffers]"
# remove_buffers with no argument would take out every buffer, the clock tree too.
if {[llength $hold_buffers] > 0} {
  remove_buffers {*}$hold_buffers
}
report_corners "after hold buffers out"

# REPAIR ON EXTRACTED PARASITICS
# As the tile's ECO stage (eco.tcl), with the electrical repair first: the top's long nets across the spine and over the SRAM row are where routed slew can exceed the estimates. The resizer reports every change to the global router, which must be running for it. The changed top is routed again whole in a session of its own (array_eco_route.tcl): the incremental global router had not finished the 10,351 nets of the first pass's changes after 45 minutes on one thread (run array-eco-1).
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
global_route -start_incremental
# The electrical repair runs only where routed slew misses: over all nets under the incremental router it had not finished a pass in 18 minutes (array-groute-2).
if {$slew_misses > 0} {
  repair_design -slew_margin 10
}
repair_timing -setup -repair_tns 100 -setup_margin 20 -skip_buffer_removal
repair_timing -hold -hold_margin 15
# As at the clock tree stage, the hold repair is called again while either corner still misses: its first call can stop early.
proc worst_hold {} {
  return [tcl::mathfunc::min {*}[lmap corner {slow fast} {sta::time_sta_ui [sta::worst_slack_scene $corner min]}]]
}
for {set pass 2} {$pass <= 3 && [worst_hold] < 0} {incr pass} {
  puts [format "hold repair call %d, worst hold %.1f ps" $pass [worst_hold]]
  repair_timing -hold -hold_margin 15
}
detailed_placement
check_placement -verbose
global_connect
report_corners "after repair"
puts "after repair: [slew_violations] pins over the slew limit on the old wires and estimates"
report_design_area

write_db $build/10_eco_repair.odb
