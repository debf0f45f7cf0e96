# The clock pin moves to the west edge on M4, where the floorplan check must find it.
foreach bpin [[$block findBTerm clk] getBPins] {
  odb::dbBPin_destroy $bpin
}
place_pin -pin_name clk -layer M4 -location [list 0 [expr {[microns [$die yMax]] / 2}]] -pin_size {0.3 0.024} -force_to_die_boundary
