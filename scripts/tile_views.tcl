# The clock port's driving cell would add its delay to every arc of the timing view, so the SDC is read with the clock left out of the drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports [lmap port [lindex $args end] {expr {[get_name $port] eq "clk" ? [continue] : $port}}]
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
# A routed tile has its extracted parasitics beside its database, and its clock tree is propagated.
set spef [file rootname $::env(INPUT)].spef
set routed [file exists $spef]
if {$routed} {
  set ::clock_tree_built 1
}
source scripts/load.tcl
# The views go to VIEWS_DIR: the hand-off views of the routed tile, or the early views that the top is placed against.
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $views

# One corner is loaded in each session, so the view carries that corner's own clock-to-output.
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}
# The array drives each tile clock pin from a tap of its own beside the pin (the flow settings' tile_tap_buffer, array_cts.tcl), so every pin sees that buffer's edge into the tile's clock net, with a few microns of wire. The view is written with that edge at the pin: the edge is found here, in this corner, with the tap buffer as the pin's driving cell, and the driving cell is then taken off again, since write_timing_model would count its delay into every arc. Before the taps stood beside the pins, one tap drove two pins over long wires, the twelve pins saw 49.6 to 98.4 ps at SS (array-final-11), and no single edge in the view matched every tile: at 100 ps the paths into the faster tiles read up to 14.9 ps better at the top than flat (array-final-12). The tap's own input edge is taken as tap_input_edge, a value within the range that the array's lines give at SS; the output edge changes little with it.
set tap_input_edge 50
sdc_set_driving_cell -lib_cell $tile_tap_buffer -pin Y -input_transition_rise $tap_input_edge -input_transition_fall $tap_input_edge [get_ports clk]
set clock_edge [tcl::mathfunc::max [get_property [get_ports clk] slew_max_rise] [get_property [get_ports clk] slew_max_fall]]
if {![string is double -strict $clock_edge] || $clock_edge <= 0} {
  error "no clock edge at the tile clock pin with $tile_tap_buffer as its driving cell: '$clock_edge'"
}
# A driving cell of NULL removes the tap buffer from the pin again (the set_driving_cell command has no option for that).
foreach port [get_ports clk] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
set_input_transition $clock_edge [get_ports clk]
if {abs([get_property [get_ports clk] slew_max_rise] - $clock_edge) > 0.01} {
  error "the clock pin's edge reads [get_property [get_ports clk] slew_max_rise] ps after the driving cell was taken off, not $clock_edge ps"
}
puts [format "timing view %s: clock edge at the pin %.1f ps, from %s" $corners $clock_edge $tile_tap_buffer]
write_timing_model -library_name nbe_tile_$corners $views/nbe_tile_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/nbe_tile.lef
}
