set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Each scan flop keeps the name and nets of the flop it replaces. Until the chains are stitched, SE is on scan_en and SI takes the flop's own QN.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
  incr swapped
}
puts "scan swap: $swapped flops"

# OTHER FLOPS
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    puts "scan swap: [$inst getName] ($master) has no scan twin"
  }
}
