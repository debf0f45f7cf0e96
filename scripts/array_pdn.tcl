source scripts/load.tcl
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STRAP GRID
# The spine's M5 straps continue the tiles' straps, so every tile pin track runs on into the spine unblocked. The offset follows from the first supply strap of the tile's abstract.
set tile_master [[ord::get_db] findMaster nbe_tile]
set tile_strap inf
foreach mterm {VDD VSS} {
  foreach mpin [[$tile_master findMTerm $mterm] getMPins] {
    foreach box [$mpin getGeometry] {
      set tile_strap [expr {min($tile_strap, [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]])}]
    }
  }
}
set first_tile [lindex [lsort -real [lmap inst [$block getInsts] {
  expr {[$inst getMaster] eq $tile_master ? [ord::dbu_to_microns [lindex [$inst getOrigin] 0]] : [continue]}
}]] 0]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set array_offset [expr {fmod($first_tile + $tile_strap - $core_x, $strap_pitch)}]

# CORE GRID
# Rails follow the rows of the spine and channels. M5 straps serve the spine, M6 straps cross the whole array and join the tiles' M5 straps, and M7 straps over the whole die are the supply pins.
define_pdn_grid -name array -pins M7
add_pdn_stripe -grid array -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid array -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid array -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $array_offset
add_pdn_stripe -grid array -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid array -layer M7 -width 0.288 -spacing 0.096 -pitch [expr {2 * $strap_pitch}] -offset $array_offset
add_pdn_connect -grid array -layers {M1 M2}
add_pdn_connect -grid array -layers {M2 M5}
add_pdn_connect -grid array -layers {M5 M6}
# The default via array between M6 and M7 breaks the cut spacing rule, so its cuts get a wider pitch.
add_pdn_connect -grid array -layers {M6 M7} -cut_pitch {0.078 0.078}

# TILE AND SRAM GRIDS
define_pdn_grid -name tiles -macro -cells nbe_tile -halo "$ram_halo $ram_halo $ram_halo $ram_halo"
add_pdn_connect -grid tiles -layers {M5 M6}
define_pdn_grid -name rams -macro -cells $rams -halo "$ram_halo $ram_halo $ram_halo $ram_halo"
add_pdn_connect -grid rams -layers {M4 M5}
pdngen

write_db $build/3_pdn.odb
