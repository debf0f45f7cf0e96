source scripts/load.tcl
set block [ord::get_db_block]

# TIE CELLS
repair_tie_fanout $tie_low
repair_tie_fanout $tie_high

# SCAN FLOPS AND VT
source scripts/scan_swap.tcl
source scripts/vt_swap.tcl

# OUTLINE
# Two banks of N_TILES/2 tiles face the spine, with a channel between neighbouring tiles and a margin all round.
set tiles {}
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "nbe_tile"} {
    lappend tiles $inst
  } elseif {[$master isBlock]} {
    lappend rams $inst
  }
}
set tile_master [[ord::get_db] findMaster nbe_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set columns [expr {[llength $tiles] / 2}]
set die_width [expr {$columns * $tile_width + ($columns - 1) * $channel + 2 * $die_margin}]
set die_height [expr {2 * $tile_height + $spine_height + 2 * $die_margin}]
puts [format "array outline: %d tiles of %.3f x %.3f um, die %.3f x %.3f um (%.3f:1)" \
  [llength $tiles] $tile_width $tile_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# TILES
# Tiles 2c and 2c + 1 form column c, north and south of the spine, as the adder tree pairs them. South tiles are mirrored about the x axis so that their pins face the spine too.
set spine_bottom [expr {$die_margin + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
foreach inst $tiles {
  regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
  set x [expr {$die_margin + ($index / 2) * ($tile_width + $channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $die_margin] -orientation MX
  }
}

# SRAMS
# The SRAMs stand in one row in the west half of the spine, in data-flow order from the west edge: the four atom store banks, the NBFIX table, then the two LJ tables. Their pins lie on the west edge, so neighbours alternate between mirrored and upright and each pair faces one shared channel.
set order {}
foreach pattern {*u_atom_store* *u_param*nbfix* *u_param*lj*} {
  set names [lmap inst $rams {expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}}]
  foreach name [lsort -dictionary $names] {
    lappend order [$block findInst $name]
  }
}
if {[llength $order] != [llength $rams]} {
  error "the SRAM order holds [llength $order] of [llength $rams] SRAMs"
}
set x [expr {$die_margin + $channel}]
set i 0
foreach inst $order {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set y [expr {($spine_bottom + $spine_top - $height) / 2}]
  if {$i % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $width + $ram_channel}]
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $width}]
  }
  incr i
}
if {$x > $die_width / 2} {
  error [format "the SRAM row ends at %.1f um, past the middle of the die" $x]
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $ram_halo -halo_width_y $ram_halo

report_design_area
write_db $build/2_floorplan.odb
