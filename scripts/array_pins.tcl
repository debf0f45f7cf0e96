source scripts/load.tcl
set block [ord::get_db_block]
suppress_message PPL 70

# EDGES
# The ID stream and the atom load enter the west end of the spine and the forces leave its east end. Configuration, clocks, resets and test come in on the south edge.
set tile_height [ord::dbu_to_microns [[[ord::get_db] findMaster nbe_tile] getHeight]]
set spine_bottom [expr {$die_margin + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set west [get_ports {id_* ld_*}]
set east [get_ports fo_*]
set south [get_ports {axil_* rst_n cfg_clk cfg_rst_n scan_* test_mode}]
set_io_pin_constraint -pin_names $west -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names $east -region right:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names $south -region bottom:*

# The clock enters at the middle of the south edge, below the channel that runs up between the two middle columns.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -pin_size {0.024 0.27} -force_to_die_boundary

# A placement without pins gives the pin placer the cells' positions.
global_placement -skip_io -density $place_density
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build/4_pins.odb
