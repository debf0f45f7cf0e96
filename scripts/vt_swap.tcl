set block [ord::get_db_block]

# ABC maps most arithmetic to SLVT, far past the specification's share of 28% of cells. Every SLVT cell therefore becomes its LVT twin of the same footprint, and timing repair later brings back SLVT only where a path needs it.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(.+_ASAP7_75t_)SL$} [[$inst getMaster] getName] -> base]} continue
  $inst swapMaster [[ord::get_db] findMaster ${base}L]
  incr swapped
}
puts "vt swap: $swapped SLVT cells to LVT"
