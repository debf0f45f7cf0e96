source scripts/load.tcl
source scripts/scan_common.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# CHAIN PORTS
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}}]]
set outputs [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match {scan_out\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}}]]
set chains [llength $inputs]
if {$chains == 0 || $chains != [llength $outputs]} {
  error "the tile has [llength $inputs] scan inputs and [llength $outputs] scan outputs"
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[scan_centre $inst]]
  }
}
if {[llength $flops] < $chains} {
  error "[llength $flops] scan flops for $chains chains"
}

# ORDER
# The flops are split by x into one stripe a chain, with equal counts. Every chain enters and leaves its stripe at the south edge, where its ports and the spine are: it runs north through the west half of the stripe and back south through the east half. Inside a half the flops are taken in bands of ten rows, alternately west to east and east to west.
set band [expr {10 * [ord::microns_to_dbu $row_height]}]

set by_x [lsort -integer -index 1 $flops]
set count [llength $by_x]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lrange $by_x $first $last]
  set half [expr {([llength $stripe] + 1) / 2}]
  set west [lrange $stripe 0 [expr {$half - 1}]]
  set east [lrange $stripe $half end]
  lappend orders [concat [scan_snake $west $band 1] [scan_snake $east $band 0]]
}

# STITCH
# SDFH has only QN, so each flop passes its scan data on inverted. A chain of odd length delivers the complement of what entered it.
set lengths {}
set polarities {}
set wire_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set in_port [$block findBTerm [lindex $inputs $chain]]
  set out_port [$block findBTerm [lindex $outputs $chain]]

  set previous [scan_input_buffer $chain $in_port]
  set previous_xy [list [[$in_port getBBox] xMin] [[$in_port getBBox] yMin]]

  set wire 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set xy [scan_centre $inst]
    set wire [expr {$wire + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
    set previous [[$inst findITerm QN] getNet]
    set previous_xy $xy
  }

  scan_output_buffer $chain $out_port $previous
  set out_xy [list [[$out_port getBBox] xMin] [[$out_port getBBox] yMin]]
  set wire [expr {$wire + abs([lindex $out_xy 0] - [lindex $previous_xy 0]) + abs([lindex $out_xy 1] - [lindex $previous_xy 1])}]

  set length [llength $order]
  lappend lengths $length
  lappend polarities [expr {$length % 2 ? "inverted" : "true"}]
  lappend wire_lengths [ord::dbu_to_microns $wire]
}

# SCAN ENABLE TREE
# Placement buffered scan_en as one chain of about 25 buffers, because the flow leaves its setup untimed, and the shift mode then missed setup by 0.57 ns. The enable is rebuilt as a tree: eight columns of sixteen leaves, each leaf at the centre of about fifty loads. Leaves of about a hundred loads reached 0.42 ns of slew at the slow corner once routed, over the limit of 0.32 ns.
scan_enable_tree 8 16

# SUPPLIES OF THE NEW CELLS
global_connect

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# CHAIN LIST
# One line a chain, then its flops from scan input to scan output, for the scan shift simulation and the checks.
set listing [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $listing "chain $chain [lindex $inputs $chain] [lindex $outputs $chain] [lindex $lengths $chain] [lindex $polarities $chain]"
  foreach inst [lindex $orders $chain] {
    puts $listing "  [$inst getName]"
  }
}
close $listing

set summary [open $reports/7_scan_chains.txt w]
puts $summary [format "%-6s %-12s %-12s %7s %-9s %10s" chain input output flops polarity wire_um]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $summary [format "%-6d %-12s %-12s %7d %-9s %10.0f" $chain [lindex $inputs $chain] [lindex $outputs $chain] [lindex $lengths $chain] [lindex $polarities $chain] [lindex $wire_lengths $chain]]
}
close $summary
puts "scan chains: $chains chains of $lengths flops ($polarities)"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build/7_scan.odb
