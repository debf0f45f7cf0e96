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
# The top's tile taps reach each tile's clock pin over a wire, so the pin sees a slow edge: on the tenth pass's top (array-final-11), 49.6 to 98.4 ps at SS and 42.1 to 93.5 ps at FF over the twelve tiles. The view's tables are indexed by output load only, and the tile's own clock tree is slower on a slower edge, so a view written with an ideal edge at the pin gave clk to sf_data[5] about 11 ps short of the flat netlist, and the top's timing through tile outputs read about 14 ps better than flat timing (sta sessions on array-final-11). Each view is therefore written with an edge at the clock pin that leaves the top's timing on the safe side for the check that its corner serves: at SS, which serves setup, slightly above the slowest edge measured, so that paths out of a tile start no earlier than they do flat; at FF, which serves hold, the ideal edge, the earliest start for paths out of a tile; at TT, which serves power, near the middle of the measured range. Flat timing, every tile as its routed netlist, stays the measure of paths into and out of the tiles.
set clock_edge [dict get {slow 100 typical 70 fast 0} $corners]
set_input_transition $clock_edge [get_ports clk]
puts "timing view $corners: clock edge at the pin $clock_edge ps"
write_timing_model -library_name nbe_tile_$corners $views/nbe_tile_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/nbe_tile.lef
}
