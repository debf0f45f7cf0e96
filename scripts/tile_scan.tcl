source scripts/load.tcl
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
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
if {[llength $flops] < $chains} {
  error "[llength $flops] scan flops for $chains chains"
}

# ORDER
# The flops are split by x into one stripe a chain, with equal counts. Every chain enters and leaves its stripe at the south edge, where its ports and the spine are: it runs north through the west half of the stripe and back south through the east half. Inside a half the flops are taken in bands of ten rows, alternately west to east and east to west.
set band [expr {10 * [ord::microns_to_dbu $row_height]}]
proc snake {flops band north} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst [expr {$north ? $row : -$row}] $along]
  }
  # Tcl sorts are stable, so the second sort keeps the order along each band.
  set ordered [lsort -integer -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]
  return [lmap flop $ordered {lindex $flop 0}]
}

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
  lappend orders [concat [snake $west $band 1] [snake $east $band 0]]
}

# STITCH
# SDFH has only QN, so each flop passes its scan data on inverted. A chain of odd length delivers the complement of what entered it.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set lengths {}
set polarities {}
set wire_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set in_port [$block findBTerm [lindex $inputs $chain]]
  set out_port [$block findBTerm [lindex $outputs $chain]]

  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set in_net [odb::dbNet_create $block scan_in_net_$chain]
  [$in_buffer findITerm A] connect [$in_port getNet]
  [$in_buffer findITerm Y] connect $in_net
  set previous $in_net
  set previous_xy [list [[$in_port getBBox] xMin] [[$in_port getBBox] yMin]]
  $in_buffer setLocation {*}$previous_xy
  $in_buffer setPlacementStatus PLACED

  set wire 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set xy [centre $inst]
    set wire [expr {$wire + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
    set previous [[$inst findITerm QN] getNet]
    set previous_xy $xy
  }

  # The scan output was tied low until now.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "[$out_port getName] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  set out_xy [list [[$out_port getBBox] xMin] [[$out_port getBBox] yMin]]
  $out_buffer setLocation {*}$out_xy
  $out_buffer setPlacementStatus PLACED
  set wire [expr {$wire + abs([lindex $out_xy 0] - [lindex $previous_xy 0]) + abs([lindex $out_xy 1] - [lindex $previous_xy 1])}]

  set length [llength $order]
  lappend lengths $length
  lappend polarities [expr {$length % 2 ? "inverted" : "true"}]
  lappend wire_lengths [ord::dbu_to_microns $wire]
}

# SCAN ENABLE TREE
# Placement buffered scan_en as one chain of about 25 buffers, because the flow leaves its setup untimed, and the shift mode then missed setup by 0.57 ns. The enable is rebuilt here as a tree of three levels: a root at the port, one branch for each of eight columns of equal load count, and sixteen leaves in each column, each at the centre of about fifty loads. Leaves of about a hundred loads reached 0.42 ns of slew at the slow corner once routed, over the limit of 0.32 ns.
set port_net [[$block findBTerm scan_en] getNet]
set old_buffers {}
set enable_loads {}
set nets [list $port_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend enable_loads [list $iterm {*}[centre $inst]]
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
}

proc add_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set columns 8
set leaves 16
set enable_box [[$block findBTerm scan_en] getBBox]
set root_net [add_buffer BUFx12f_ASAP7_75t_L scan_enable_root $port_net [$enable_box xMin] [$enable_box yMin]]
set by_x [lsort -integer -index 1 $enable_loads]
for {set column 0} {$column < $columns} {incr column} {
  set group [lrange $by_x [expr {$column * [llength $by_x] / $columns}] [expr {($column + 1) * [llength $by_x] / $columns - 1}]]
  set branch_net [add_buffer BUFx12f_ASAP7_75t_L scan_enable_branch_$column $root_net [mean [lmap load $group {lindex $load 1}]] [mean [lmap load $group {lindex $load 2}]]]
  set by_y [lsort -integer -index 2 $group]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set cluster [lrange $by_y [expr {$leaf * [llength $by_y] / $leaves}] [expr {($leaf + 1) * [llength $by_y] / $leaves - 1}]]
    set leaf_net [add_buffer BUFx6f_ASAP7_75t_L scan_enable_leaf_${column}_$leaf $branch_net [mean [lmap load $cluster {lindex $load 1}]] [mean [lmap load $cluster {lindex $load 2}]]]
    foreach load $cluster {
      [lindex $load 0] connect $leaf_net
    }
  }
}
puts "scan enable: [llength $old_buffers] buffers replaced by a tree of [expr {1 + $columns + $columns * $leaves}] for [llength $enable_loads] loads"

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
