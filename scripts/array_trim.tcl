set ::clock_tree_built 1
source scripts/load.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_propagated_clock [all_clocks]
source scripts/array_clock.tcl
source scripts/array_eco_common.tcl

# TRIM OF THE RE-ROUTED TOP
# The ECO stage (array_eco.tcl) repairs the routed top and then routes it again whole, so the wires that sign-off reads are not the ones that it timed. On the clean-checkout run of c2ff892 it estimated setup -9.2 ps and hold +5.0 ps, and the re-routed, extracted top (array-final-6) read setup -133.7 ps at SS (the stall into g_tile[0]), hold -26.2 ps at FF, 231 pins over the slew limit, clock-pin slew of 118.5 ps at TT at a leaf of u_atom_store, and flat timing had the column 0 tiles' flops about 40 ps before the latest (skew 106.7 ps against 100 ps). This stage reads the re-routed top with its own extraction, makes the few changes that its misses call for, and routes only the nets of cells that changed or moved, so that every other wire stays as extracted.
#
# WIRES OF CHANGED NETS
# As in the ECO stage, placement estimates are made before the repair and the extraction is read over them (see ESTIMATES UNDER THE EXTRACTION below), so that a net which the repair changes is estimated again from its new pins while every other net keeps its extracted parasitics; without them the ECO stage timed its new nets without wire, and its -9.2 ps became -133.7 ps on array-final-6.
constrain
report_corners "re-routed"
set slew_misses [slew_violations]
puts "re-routed: $slew_misses pins over the slew limit"
report_taps extracted "re-routed"


set before [placement_snapshot]
# The pins of each routed clock net, so that the nets which this stage changes can lose their wires (CLOCK WIRES below).
set clock_pins_before [clock_wire_snapshot]

# TILE TAPS BY FLAT TIMING
# The top times each tile from its Liberty view, whose clock tree path is one figure for every tile, while the tile's own tree is faster or slower with the slew and wire at its clock pin. Flat timing, every tile as its routed netlist with its SPEF, is what the insertion-delay and skew limits are measured on, so each tile tap is delayed here by what flat timing of the re-routed top (FLAT_REPORT, slow corner) puts its tiles' latest flop ahead of the latest tile flop. A tap is delayed by the smaller offset of its two tiles, so that no tile becomes the latest. The delay buffers stand ahead of the tap's input (array_clock.tcl, delay_pin); their delay is measured across the chain after each round, from pin to pin, because the line net that they hang on is now estimated rather than extracted, and a count is taken up or down until the chain is within half a buffer of its offset.
set latest_flop [dict create]
set report [open $::env(FLAT_REPORT)]
foreach line [split [read $report] \n] {
  if {[regexp {^(\d+)\s+(\d+)\s+\S+\s+\S+\s+\S+\s+\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> tile column earliest latest]} {
    dict set latest_flop $tile $latest
  }
}
close $report
set tile_count [llength [get_cells -filter "ref_name == nbe_tile" *]]
if {[dict size $latest_flop] != $tile_count} {
  error "$::env(FLAT_REPORT) gives the latest flop of [dict size $latest_flop] tiles, the top has $tile_count"
}
set latest_tile_flop [tcl::mathfunc::max {*}[dict values $latest_flop]]
puts [format "flat timing of the re-routed top: latest tile flop %.1f ps, earliest tile's latest flop %.1f ps (slow)" $latest_tile_flop [tcl::mathfunc::min {*}[dict values $latest_flop]]]

set step 18.0
set tolerance 9.0
set tap_offsets [dict create]
foreach tap [clock_taps tile] {
  set offsets {}
  foreach iterm [clock_sinks [[$tap findITerm Y] getNet]] {
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    if {![regexp {^g_tile\[(\d+)\]\.u_tile$} $name -> index] || ![dict exists $latest_flop $index]} {
      error "tile tap [$tap getName] drives $name, which flat timing does not list"
    }
    lappend offsets [expr {$latest_tile_flop - [dict get $latest_flop $index]}]
  }
  dict set tap_offsets [$tap getName] [tcl::mathfunc::min {*}$offsets]
}

# Delay from the chain's first input to the tap's input, slow corner, rising edge.
proc chain_delay {tap} {
  set tap_pin [$tap findITerm A]
  set first $tap_pin
  while {1} {
    set driver [net_driver [$first getNet]]
    if {$driver eq "" || ![string match "[$tap getName]_pad_trim*" [$driver getName]]} break
    set first [$driver findITerm A]
  }
  if {$first eq $tap_pin} {
    return 0.0
  }
  set names [lmap iterm [list $first $tap_pin] {expr {"[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"}}]
  set arrivals [lmap name $names {get_property [get_pins $name] arrival_max_rise}]
  return [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
}

set padded 0
for {set round 0} {$round < 3} {incr round} {
  set moves 0
  dict for {name offset} $tap_offsets {
    set tap [$block findInst $name]
    set delay [chain_delay $tap]
    set short [expr {$offset - $delay}]
    puts [format "tile taps round %d: %-22s offset %6.1f ps, chain %6.1f ps" $round $name $offset $delay]
    # Only whole buffers that fit in the offset go in: one more would make the tap's tiles the latest, against the insertion-delay limit.
    set count [expr {int(floor($short / $step))}]
    if {$short > $tolerance && $count > 0} {
      delay_pin [$tap findITerm A] $count ${name}_pad_trim$round
      incr padded $count
      incr moves
    } elseif {$short < -$tolerance && $delay > 0} {
      incr padded -[undelay_pin [$tap findITerm A] 1]
      incr moves
    }
  }
  if {$moves == 0} break
}
puts "tile taps: $padded delay buffers ahead of tile taps"
report_taps extracted "after tile taps"

# CLOCK NET SLEW, as in the ECO stage; here the nets that the ECO stage made have extracted wire.
mend_clock_slew "trim clock slew"

# ESTIMATES UNDER THE EXTRACTION
# The clock changes above are edits of the database, which the resizer does not follow: estimates made before them stop its first command with EST-0104 (seen in the ECO stage). They are made here, and the SDC and the extraction read over them; a clock net that the steps above changed keeps part of its old wire until the final stage extracts it.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
constrain
report_corners "estimates under the extraction"

# HOLD BUFFERS ON SETUP MISSES, as in the ECO stage. On array-final-7 the stall missed setup into g_tile[0] by 10.9 ps (top) and 23.7 ps (flat timing) through three hold buffers ahead of its first branch (u_ctrl/hold91203, hold91204, hold91219, 93 ps at SS), which only u_ctrl's mirror registers need: clocked 128 ps after the stall register at FF, they kept 16.5 ps of hold, while every tile had 118 ps or more (flat timing at FF).
remove_surplus_hold_buffers 50 20
report_corners "after surplus hold buffers out"
remove_setup_hold_buffers
report_corners "after hold buffers out"

start_incremental_route

# REPAIR
# Slew first, where the extracted wires miss the limit (on array-final-6 scan-enable nets in u_bcast column 1 and u_atom_store, up to 339 ps); then setup, then hold, as the ECO stage repairs.
repair_slew_setup $slew_misses 25 20
repair_hold 15 5
report_corners "after repair"

# Cells that stood before the repair keep their place while the new and resized ones are legalized, so that their wires stay.
set locked [legalize_new_cells $before]

# What the trim changed, for its record; the whole top is routed again after this stage.
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr moved
  }
}
puts "trim: $locked cells kept in place, $added new, $moved resized or moved"

# CLOCK WIRES (array_eco_common.tcl): the clock nets that the trim changed lose their wires; the others keep them through the whole re-route.
remove_changed_clock_wires $before $clock_pins_before trim
report_corners "before routing"

# ROUTING
# The trim's first trials routed only these nets, with every other wire kept: the detailed router stopped twice on DRT-1231 at a pin of an unchanged cell (u_bcast/g_column[1].launch_data[48]/SI), and after 64 iterations it ended with 720 markers in the spine (268 shorts, 177 end-of-line keep-outs, 94 spacing, 81 cut spacing), between the kept wires of the crowded spine channels. The trimmed top is therefore routed again whole, as the ECO stage's is (array_eco_route.tcl, run from the Makefile): the ECO stage's re-route came within 3 ps of its repair's estimate on this pass (array-eco-6). The clock nets that the trim did not change keep their wires through that re-route (CLOCK WIRES above).
write_db $build/10_trim_repair.odb
