# Each damage below must fail one item of the layout check.
set block [ord::get_db_block]

# The clock port net and one leaf net of the tree carry large loads, so insertion and skew grow.
set_load 400 [get_nets clk]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    break
  }
}
set_load 200 [get_nets $leaf]

# A third of the cells change to SLVT.
set index 0
foreach inst [$block getInsts] {
  if {[incr index] % 3} continue
  if {[regexp {^(.+_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base]} {
    set twin [[ord::get_db] findMaster ${base}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

# One net gets a wire on M6.
set net [odb::dbNet_create $block layout_case_net]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer M6] ROUTED
$encoder addPoint 2000 2000
$encoder addPoint 8000 2000
$encoder end
