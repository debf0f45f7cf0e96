# The flop in the middle of chain 2 takes its scan input from its own output again, as before stitching, so the chain is cut there.
set block [ord::get_db_block]
set listing [open $::env(BUILD_DIR)/scan_chains.txt]
set chain -1
set members {}
foreach line [split [read $listing] \n] {
  if {[regexp {^chain (\d+)} $line -> chain]} continue
  if {$chain == 2 && [string trim $line] ne ""} {
    lappend members [string trim $line]
  }
}
close $listing
set inst [$block findInst [lindex $members [expr {[llength $members] / 2}]]]
set si [$inst findITerm SI]
$si disconnect
$si connect [[$inst findITerm QN] getNet]
puts "broken: chain 2 is cut at [$inst getName]"
