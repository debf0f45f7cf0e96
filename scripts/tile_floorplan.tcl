source scripts/load.tcl
set block [ord::get_db_block]

# TIE CELLS
repair_tie_fanout $tie_low
repair_tie_fanout $tie_high

# SCAN FLOPS AND VT
source scripts/scan_swap.tcl
source scripts/vt_swap.tcl

# OUTLINE
# The core holds the cells after the scan swap at the target utilization. The width is a whole number of strap pitches, chosen so that N_TILES/2 columns, their channels and the spine give the array outline nearest its aspect target.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$cell_area / $utilization}]

# The south edge must also hold every signal pin on alternate tracks of M3 and M5 between the straps.
set pins [llength [$block getBTerms]]
set min_width [expr {$pins * $pin_edge_per_pin}]

set package [open rtl/common/nbe_pkg.sv]
regexp {N_TILES\s*=\s*(\d+)} [read $package] -> tiles
close $package
set columns [expr {$tiles / 2}]

set best_error inf
for {set pitches 4} {$pitches <= 40} {incr pitches} {
  set die_width [expr {$pitches * $strap_pitch}]
  if {$die_width < $min_width} continue
  set core_width [expr {$die_width - 2 * $core_margin_x}]
  set rows [expr {2 * int(ceil($core_area / $core_width / (2 * $row_height)))}]
  set die_height [expr {$rows * $row_height + 2 * $core_margin_y}]
  set array_width [expr {$columns * $die_width + ($columns - 1) * $channel + 2 * $die_margin}]
  set array_height [expr {2 * $die_height + $spine_height + 2 * $die_margin}]
  set aspect_error [expr {abs($array_width / $array_height - $aspect_target)}]
  if {$aspect_error < $best_error} {
    set best_error $aspect_error
    set tile [list $die_width $die_height $rows $array_width $array_height]
  }
}
lassign $tile die_width die_height rows array_width array_height
puts [format "tile outline: cells %.1f um2, core %.1f um2, die %.3f x %.3f um, %d rows; array %.1f x %.1f um (%.3f:1) for %d tiles" \
  $cell_area $core_area $die_width $die_height $rows $array_width $array_height [expr {$array_width / $array_height}] $tiles]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# The cell area that sized the core is kept with the database for the floorplan check.
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

# TAPS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

report_design_area
write_db $build/2_floorplan.odb
