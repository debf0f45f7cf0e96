# An SRAM is turned upside down, so that its pin edge faces no channel, and fo_valid moves to the west edge, where the floorplan check must find both.
foreach inst [$block getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

foreach bpin [[$block findBTerm fo_valid] getBPins] {
  odb::dbBPin_destroy $bpin
}
place_pin -pin_name fo_valid -layer M4 -location [list 0 [expr {[microns [$die yMax]] / 2}]] -pin_size {0.3 0.024} -force_to_die_boundary
