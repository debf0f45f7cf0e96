# The link into the third tile on chain 5 is removed, so that tile's scan input floats and the chain is cut between two tiles.
set block [ord::get_db_block]
set listing [open $::env(BUILD_DIR)/scan_chains.txt]
set chain -1
set tiles {}
foreach line [split [read $listing] \n] {
  if {[regexp {^chain (\d+)} $line -> chain]} continue
  if {$chain == 5 && [regexp {^\s+(\S+) (scan_in\[\d+\]) scan_out\[\d+\] } $line -> name input]} {
    lappend tiles [list $name $input]
  }
}
close $listing

lassign [lindex $tiles 2] name input
set tile [$block findInst $name]
[$tile findITerm $input] disconnect
puts "broken: chain 5 is cut at [$tile getName] $input"
