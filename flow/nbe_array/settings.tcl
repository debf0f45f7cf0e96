# FLOORPLAN
set core_margin [expr {2 * $row_height * 4}]
set ram_channel 12.096
set ram_halo 2.16
set pdn_halo_y 0.54

# ROUTING
set min_layer M2
set max_layer M7

# PLACEMENT
set place_density 0.6

# SCAN
# The reset synchronizers keep their asynchronous flops, found by the stage names of nbe_reset_sync.
set scan_exempt {*reset/first_stage* *reset/second_stage*}
set scan_port_budget 300 ;# ps, as the functional-mode SDC's scan ports

# MACROS
# The tile's views: those of its clock tree stage up to the scan stage (TILE_VIEWS_DIR, set by the Makefile), the routed tile's from the clock tree stage on.
set tile_views [expr {[info exists ::env(TILE_VIEWS_DIR)] ? $::env(TILE_VIEWS_DIR) : "build/nbe_tile/views"}]
set rams {fakeram7_256x256 fakeram7_64x256 fakeram7_64x28}
set macro_lefs [concat [lmap ram $rams {expr {"$platform/lef/$ram.lef"}}] $tile_views/nbe_tile.lef]
set ram_libs [lmap ram $rams {expr {"$platform/lib/NLDM/$ram.lib"}}]
set macro_libs [dict create]
foreach corner {slow typical fast} {
  dict set macro_libs $corner [concat $ram_libs $tile_views/nbe_tile_$corner.lib]
}
