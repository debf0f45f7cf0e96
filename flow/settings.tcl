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
set spine_height 108.0
set die_margin [expr {2 * $strap_pitch}]

# CELLS
set tap_master TAPCELL_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L/L
set tie_high TIEHIx1_ASAP7_75t_L/H
