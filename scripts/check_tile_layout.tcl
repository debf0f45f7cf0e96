set ::clock_tree_built 1
source scripts/load.tcl
source scripts/layout_common.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0
proc check {passed text} {
  upvar #0 failures failures
  puts "[expr {$passed ? {pass} : {FAIL}}]  $text"
  if {!$passed} {
    incr failures
  }
}

# A test case may damage the design before it is checked.
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

set_propagated_clock [all_clocks]
read_spef [file rootname $::env(INPUT)].spef

# CLOCK INSERTION AND SKEW
# The tile's share of the specification's insertion limit is 300 ps from its clock pin to any flop, and its share of the skew 60 ps, at every corner. Each register's latency is the mean of its early and late arrival.
set insertion_limit 300.0
set skew_limit 60.0
set latencies [dict get [::clock_arrival::latencies] clk]
foreach corner {slow fast} {
  set times [lmap {pin corners} $latencies {sta::time_sta_ui [dict get $corners $corner]}]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  check [expr {$latest <= $insertion_limit}] [format "%s: insertion delay %.1f ps at most %.0f ps (%d registers)" $corner $latest $insertion_limit [llength $times]]
  check [expr {$latest - $earliest <= $skew_limit}] [format "%s: skew %.1f ps (%.1f to %.1f) at most %.0f ps" $corner [expr {$latest - $earliest}] $earliest $latest $skew_limit]
}

# SLVT SHARE
lassign [slvt_cells $block] slvt cells
check [expr {$slvt <= 0.28 * $cells}] [format "SLVT share %.1f%% (%d of %d cells) at most 28%%" [expr {100.0 * $slvt / $cells}] $slvt $cells]

# ROUTING LAYERS
lassign [shapes_above $block $max_layer] shapes high
check [expr {$shapes > 0 && [llength $high] == 0}] "$shapes routing shapes, none above $max_layer ([llength $high] nets: [lrange $high 0 2])"

puts "layout check: $failures failed"
if {$failures} {
  exit 1
}
