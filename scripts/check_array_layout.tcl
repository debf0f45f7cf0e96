set ::clock_tree_built 1
source scripts/load.tcl
source scripts/layout_common.tcl
set block [ord::get_db_block]
set failures 0
proc check {passed text} {
  upvar #0 failures failures
  puts "[expr {$passed ? {pass} : {FAIL}}]  $text"
  if {!$passed} {
    incr failures
  }
}

# The tile's figures come from its own layout check. A test case may damage the design or name another tile report.
set tile_report build/nbe_tile/layout_check.txt
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# SLVT SHARE
# The share counts every cell of the array: the top's own and each tile's, as the tile's layout check counted them.
set tiles [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "nbe_tile" ? $inst : [continue]}}]]
lassign [slvt_cells $block] top_slvt top_cells
set tile_slvt ""
if {[file exists $tile_report]} {
  set report [open $tile_report]
  regexp {SLVT share [0-9.]+% \((\d+) of (\d+) cells\)} [read $report] -> tile_slvt tile_cells
  close $report
}
if {$tile_slvt eq "" || $tiles == 0} {
  check 0 "SLVT share: no tile figures in $tile_report, or no tiles"
} else {
  set slvt [expr {$top_slvt + $tiles * $tile_slvt}]
  set cells [expr {$top_cells + $tiles * $tile_cells}]
  check [expr {$slvt <= 0.28 * $cells}] [format "SLVT share %.1f%% (%d of %d cells: top %d of %d, %d tiles of %d of %d) at most 28%%" \
    [expr {100.0 * $slvt / $cells}] $slvt $cells $top_slvt $top_cells $tiles $tile_slvt $tile_cells]
}

# ROUTING LAYERS
lassign [shapes_above $block $max_layer] shapes high
check [expr {$shapes > 0 && [llength $high] == 0}] "$shapes routing shapes, none above $max_layer ([llength $high] nets: [lrange $high 0 2])"

puts "layout check: $failures failed"
if {$failures} {
  exit 1
}
