# Each damage below must fail one item of the array's layout check.
set block [ord::get_db_block]

# The tile report claims that most of the tile's cells are SLVT.
set tile_report tests/cases/layout_bad_array_tile.txt

# One net gets a wire on M8.
set net [odb::dbNet_create $block layout_case_net]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 80000 20000
$encoder end
