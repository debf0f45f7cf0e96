# GRID SHARED BY TILE AND ARRAY
# Tile pitches and strap positions sit on 0.432 um, the common multiple of the site (0.054) and the M3 and M5 tracks (0.036, 0.048), so tile pins land on the array's tracks.
set grid 0.432
set strap_pitch [expr {12 * $grid}]
set strap_offset [expr {6 * $grid}]
set strap_width 0.12
set strap_spacing 0.072
set row_height 0.27

# ARRAY OUTLINE
set aspect_target 1.5
set channel [expr {2 * $strap_pitch}]
# The spine holds the 84 um SRAM row and a channel beside it on each side. Over the row only M6 runs west to east, so the
# channels carry the rest of the slot data, the broadcast into columns 0 and 1 and their forces. With 12 um channels
# (a 108 um spine) the global route overflowed by 1,003 edges after three congestion iterations, nearly all beside and
# over the row at x 120 to 180 um (array-groute-8); with 22.8 um channels (a 129.6 um spine, 60 times the 2.16 um that
# rows and strap grid share) by 10 (array-groute-9). The tile keeps its outline: its width is still the one that brings the array nearest 1.5:1.
set spine_height 129.6
set die_margin [expr {2 * $strap_pitch}]

# CELLS
set tap_master TAPCELL_ASAP7_75t_L
# The buffer beside each tile clock pin in the array (array_cts.tcl); the tile's timing views are written with its edge at the clock pin (tile_views.tcl).
set tile_tap_buffer BUFx16f_ASAP7_75t_SL
set tie_low TIELOx1_ASAP7_75t_L/L
set tie_high TIEHIx1_ASAP7_75t_L/H
