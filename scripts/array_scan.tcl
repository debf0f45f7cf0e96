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
# Tiles 2c and 2c + 1 form column c. The west half of the columns feeds chains 0 to 3, the east half chains 4 to 7, and chain 4h + t runs through tile chain t of every tile in half h.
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
    # Alternate columns are entered from the north and from the south, so each link crosses the spine once.
    lappend members {*}[expr {$column % 2 ? [lreverse $pair] : $pair}]
  }
  lappend halves $members
}

# TOP FLOPS
# The spine's flops are split by x into one stripe a chain, with equal counts, and each stripe is taken in bands of ten rows from south to north, towards the tiles.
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
  lappend orders [scan_snake $stripe $band 1]
}

# STITCH
proc tile_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set lengths {}
set polarities {}
set wire_lengths {}
set segments {}
set old_ties {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port [$block findBTerm [lindex $inputs $chain]]
  set out_port [$block findBTerm [lindex $outputs $chain]]
  set previous [scan_input_buffer $chain $in_port]
  set previous_xy [list [[$in_port getBBox] xMin] [[$in_port getBBox] yMin]]
  set wire 0
  set inversions 0
  set members {}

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

  set tile_chain [expr {$chain % $tile_chains}]
  foreach tile [lindex $halves [expr {$chain / $tile_chains}]] {
    set si [$tile findITerm "scan_in\[$tile_chain\]"]
    set tie_net [$si getNet]
    $si disconnect
    if {$tie_net ne "NULL"} {
      lappend old_ties $tie_net
    }
    $si connect $previous
    set box [$si getBBox]
    set xy [list [$box xMin] [$box yMin]]
    set wire [expr {$wire + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
    set previous [tile_net $tile "scan_out\[$tile_chain\]"]
    set box [[$tile findITerm "scan_out\[$tile_chain\]"] getBBox]
    set previous_xy [list [$box xMin] [$box yMin]]
    incr inversions [expr {[lindex $tile_polarities $tile_chain] eq "inverted"}]
    lappend members "[$tile getName] scan_in\[$tile_chain\] scan_out\[$tile_chain\] [lindex $tile_lengths $tile_chain] [lindex $tile_polarities $tile_chain]"
  }

  scan_output_buffer $chain $out_port $previous
  set out_xy [list [[$out_port getBBox] xMin] [[$out_port getBBox] yMin]]
  set wire [expr {$wire + abs([lindex $out_xy 0] - [lindex $previous_xy 0]) + abs([lindex $out_xy 1] - [lindex $previous_xy 1])}]

  set length [llength [lindex $orders $chain]]
  foreach tile [lindex $halves [expr {$chain / $tile_chains}]] {
    incr length [lindex $tile_lengths $tile_chain]
  }
  lappend lengths $length
  lappend polarities [expr {$inversions % 2 ? "inverted" : "true"}]
  lappend wire_lengths [ord::dbu_to_microns $wire]
  lappend segments $members
}

# The tie cells that held the tiles' scan inputs low are left without loads.
set removed_ties 0
foreach net [lsort -unique $old_ties] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "[$net getName] is driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
      incr removed_ties
    }
    odb::dbNet_destroy $net
  }
}
puts "scan chains: $removed_ties tie cells removed from the tiles' scan inputs"

# SCAN ENABLE TREE
# About 4,800 loads: the spine's flops and clock gates and the tiles' scan_en pins, in eight columns of twelve leaves of about fifty.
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
