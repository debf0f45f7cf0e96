source scripts/load.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports/6_place_worst_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/6_place_worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_electrical.txt

# VT SHARE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "vt share: %d of %d core cells are SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $build/6_place.odb
write_def $build/6_place.def
