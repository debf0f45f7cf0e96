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
  error "the array has [llength $inputs] scan inputs and [llength $outputs] scan outputs"
}

# TILE CHAINS
# Lengths and polarities come from the tile's own scan stage.
set tile_lengths {}
set tile_polarities {}
set listing [open build/nbe_tile/scan_chains.txt]
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+) \S+ \S+ (\d+) (true|inverted)$} $line -> index length polarity]} {
    lappend tile_lengths $length
    lappend tile_polarities $polarity
  }
}
close $listing
set tile_chains [llength $tile_lengths]
if {$chains != 2 * $tile_chains} {
  error "$chains array chains for tiles with $tile_chains chains: each half of the array takes one array chain for each tile chain"
}

# TILES
# The RTL joins the tile chains: chain h * T + t runs from scan_in through tile chain t of every tile in half h of the columns, column by column from the west, entering even columns at their north tile (2c) and odd columns at their south tile (2c + 1). The stage traces each chain through the netlist and stops if it finds another order.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nbe_tile"} {
    regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
    lappend tiles [list $index $inst]
  }
}
set tiles [lmap tile [lsort -integer -index 0 $tiles] {lindex $tile 1}]
set columns [expr {[llength $tiles] / 2}]
if {[llength $tiles] == 0 || [llength $tiles] % 4 != 0} {
  error "[llength $tiles] tiles do not split into two halves of whole columns"
}
set halves {}
for {set half 0} {$half < 2} {incr half} {
  set members {}
  for {set column [expr {$half * $columns / 2}]} {$column < ($half + 1) * $columns / 2} {incr column} {
    set pair [lrange $tiles [expr {2 * $column}] [expr {2 * $column + 1}]]
    lappend members {*}[expr {$column % 2 ? [lreverse $pair] : $pair}]
  }
  lappend halves $members
}

# The loads that a net reaches through buffers, and the ports among them.
proc scan_reach {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $loads
}

# TOP FLOPS
# The spine's flops are split by x into one stripe a chain, with equal counts, and each stripe is taken in bands of ten rows from north to south, so that its last flop stands at the spine's south edge, nearest the chain's output port on the die's south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[scan_centre $inst]]
  }
}
if {[llength $flops] < $chains} {
  error "[llength $flops] scan flops for $chains chains"
}
set band [expr {10 * [ord::microns_to_dbu $row_height]}]
set by_x [lsort -integer -index 1 $flops]
set count [llength $by_x]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $by_x [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  lappend orders [scan_snake $stripe $band 0]
}

# TRACE AND STITCH
# Each chain's tile part is checked against the order above. The spine's segment is then stitched between the last tile's scan output and the net that led to scan_out, which a new buffer beside the segment's last flop drives.
set lengths {}
set polarities {}
set wire_lengths {}
set segments {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port [$block findBTerm [lindex $inputs $chain]]
  set out_name [lindex $outputs $chain]
  set tile_chain [expr {$chain % $tile_chains}]
  set expected [lindex $halves [expr {$chain / $tile_chains}]]
  set wire 0
  set inversions 0
  set members {}
  set reached [scan_reach [$in_port getNet]]
  set previous_xy [list [[$in_port getBBox] xMin] [[$in_port getBBox] yMin]]
  foreach tile $expected {
    set want [list $tile "scan_in\[$tile_chain\]"]
    if {$reached ne [list $want]} {
      error "chain $chain reaches {$reached} where [$tile getName] scan_in\[$tile_chain\] is expected"
    }
    set box [[$tile findITerm "scan_in\[$tile_chain\]"] getBBox]
    set wire [expr {$wire + abs([$box xMin] - [lindex $previous_xy 0]) + abs([$box yMin] - [lindex $previous_xy 1])}]
    set out_iterm [$tile findITerm "scan_out\[$tile_chain\]"]
    set box [$out_iterm getBBox]
    set previous_xy [list [$box xMin] [$box yMin]]
    if {[$out_iterm getNet] eq "NULL"} {
      error "[$tile getName] scan_out\[$tile_chain\] is not connected"
    }
    set reached [scan_reach [$out_iterm getNet]]
    incr inversions [expr {[lindex $tile_polarities $tile_chain] eq "inverted"}]
    lappend members "[$tile getName] scan_in\[$tile_chain\] scan_out\[$tile_chain\] [lindex $tile_lengths $tile_chain] [lindex $tile_polarities $tile_chain]"
  }
  if {$reached ne [list [list port $out_name]]} {
    error "chain $chain reaches {$reached} after its last tile, where $out_name is expected"
  }

  # The last tile's output moves to a net of its own, which enters the segment.
  set tail_net [$out_iterm getNet]
  $out_iterm disconnect
  set previous [odb::dbNet_create $block "scan_tiles_out_$chain"]
  $out_iterm connect $previous
  foreach inst [lindex $orders $chain] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set xy [scan_centre $inst]
    set wire [expr {$wire + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
    set previous [[$inst findITerm QN] getNet]
    set previous_xy $xy
    incr inversions
    lappend members [$inst getName]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $tail_net
  $buffer setLocation {*}[lmap v $previous_xy {expr {int($v)}}]
  $buffer setPlacementStatus PLACED

  set length [llength [lindex $orders $chain]]
  foreach tile $expected {
    incr length [lindex $tile_lengths $tile_chain]
  }
  lappend lengths $length
  lappend polarities [expr {$inversions % 2 ? "inverted" : "true"}]
  lappend wire_lengths [ord::dbu_to_microns $wire]
  lappend segments $members
}

# SCAN OUTPUT PORTS
# In the functional mode the chains' outputs keep the spine's port budget. Stitched from south to north, with the ports where the pin placer had put them, beside the last tile of each chain, the outputs missed it by up to 140.6 ps (scan_out[0], from the north edge of the west stripe to the south centre, run signoff_array_3). Each output port now moves to the die's south edge below the gap between south tiles (or the die margin) that is nearest its segment's last flop, so that the wire runs straight down a channel.
set gaps {}
set south_tiles [lsort -integer -index 0 [lmap tile $tiles {expr {[$tile getOrient] eq "MX" ? [list [[$tile getBBox] xMin] [[$tile getBBox] xMax]] : [continue]}}]]
set edge 0
foreach tile $south_tiles {
  lassign $tile low high
  lappend gaps [expr {($edge + $low) / 2}]
  set edge $high
}
lappend gaps [expr {($edge + [[$block getDieArea] xMax]) / 2}]
set taken {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {[$box yMin] == [[$block getDieArea] yMin]} {
    lappend taken [$box xMin]
  }
}
set clearance [ord::microns_to_dbu 0.5]
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [lindex $orders $chain end]
  set x [lindex [scan_centre $last] 0]
  set gap [lindex $gaps 0]
  foreach candidate $gaps {
    if {abs($candidate - $x) < abs($gap - $x)} {
      set gap $candidate
    }
  }
  for {set step 0} {1} {incr step} {
    set slot [expr {int($gap + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $clearance)}]
    if {[llength [lmap t $taken {expr {abs($t - $slot) < $clearance ? 1 : [continue]}}]] == 0} break
  }
  lappend taken $slot
  set name [lindex $outputs $chain]
  place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $slot] 0] -pin_size {0.024 0.27} -force_to_die_boundary
  set leg [ord::dbu_to_microns [expr {abs($slot - $x) + [lindex [scan_centre $last] 1] - [[$block getDieArea] yMin]}]]
  lset wire_lengths $chain [expr {[lindex $wire_lengths $chain] + $leg}]
  puts [format "scan output: %s at x = %.1f um, last flop %s at x = %.1f um, %.0f um away" $name [ord::dbu_to_microns $slot] [$last getName] [ord::dbu_to_microns $x] $leg]
}

# The ports' old buffers come out and each chain end is buffered along its way to its port (scan_outputs.tcl); the repair below then sees those wires.
source scripts/array_clock.tcl
source scripts/scan_outputs.tcl
buffer_scan_outputs 60

# SCAN ENABLE TREE
# About 5,000 loads: the spine's flops and clock gates and the tiles' scan_en pins, in eight columns of twelve leaves of about fifty.
scan_enable_tree 8 12

# SUPPLIES OF THE NEW CELLS
global_connect

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# CHAIN LIST
# One line a chain, then its members from scan input to scan output: spine flops by name, tile chains with their ports, length and polarity.
set listing [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $listing "chain $chain [lindex $inputs $chain] [lindex $outputs $chain] [lindex $lengths $chain] [lindex $polarities $chain]"
  foreach member [lindex $segments $chain] {
    puts $listing "  $member"
  }
}
close $listing

set summary [open $reports/7_scan_chains.txt w]
puts $summary [format "%-6s %-12s %-12s %7s %7s %-9s %10s" chain input output spine flops polarity wire_um]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $summary [format "%-6d %-12s %-12s %7d %7d %-9s %10.0f" $chain [lindex $inputs $chain] [lindex $outputs $chain] \
    [llength [lindex $orders $chain]] [lindex $lengths $chain] [lindex $polarities $chain] [lindex $wire_lengths $chain]]
}
close $summary
puts "scan chains: $chains chains of $lengths flops ($polarities)"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build/7_scan.odb
