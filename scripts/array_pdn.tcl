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
# The halos keep the core grid's straps off the macros. Towards the rows they are only a row pair deep: with the placement halo of 2.16 um, the M5 straps ended short of the spine's outermost rails, which then had no via to the straps and were fed along M1 and M2 from the channels (3.63% static drop on VSS at the spine's north edge in signoff_array_2).
set grid_halo [list $ram_halo $pdn_halo_y $ram_halo $pdn_halo_y]
define_pdn_grid -name tiles -macro -cells nbe_tile -halo $grid_halo
add_pdn_connect -grid tiles -layers {M5 M6}
set small_rams [lmap ram $rams {expr {[string match *x28 $ram] ? $ram : [continue]}}]
define_pdn_grid -name rams -macro -cells [lmap ram $rams {expr {$ram in $small_rams ? [continue] : $ram}}] -halo $grid_halo
add_pdn_connect -grid rams -layers {M4 M5}
# The LJ tables draw about 3.3 mW each on 6 um of height, fed only through the core's M5 straps up to the M6 pair above them (2.15% static drop on VDD in signoff_array_2). An M6 pair across the middle of each halves the M5 run and doubles its ends.
foreach ram $small_rams {
  set height [ord::dbu_to_microns [[[ord::get_db] findMaster $ram] getHeight]]
  define_pdn_grid -name small_$ram -macro -cells $ram -halo $grid_halo
  add_pdn_stripe -grid small_$ram -layer M6 -width 0.288 -spacing 0.096 -pitch $height -offset [expr {$height / 2 - 0.288 - 0.048}]
  add_pdn_connect -grid small_$ram -layers {M4 M5}
  add_pdn_connect -grid small_$ram -layers {M5 M6}
  add_pdn_connect -grid small_$ram -layers {M6 M7} -cut_pitch {0.078 0.078}
}
pdngen

write_db $build/3_pdn.odb
