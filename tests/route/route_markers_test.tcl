# The touch-up's marker check (require_no_markers in scripts/array_eco_common.tcl) on three reports written for it:
# an empty report must pass, the report in tests/cases/route_markers.rpt (three markers of two types) must fail and name
# them, and a report with a line that is not a marker's must fail. Runs in tclsh, since the check only reads the file.
source scripts/array_eco_common.tcl
set failures 0
proc expect {name script pattern} {
  global failures
  set failed [catch {uplevel #0 $script} message]
  if {$pattern eq ""} {
    set passed [expr {!$failed}]
  } else {
    set passed [expr {$failed && [regexp $pattern $message]}]
  }
  puts "[expr {$passed ? {pass} : {FAIL}}]  $name: $message"
  if {!$passed} {
    incr failures
  }
}
set empty [file join $::env(OUT_DIR) empty.rpt]
set bad [file join $::env(OUT_DIR) unparsed.rpt]
close [open $empty w]
set file [open $bad w]
puts $file "violation type: Short\n\tsrcs: net:a net:b\nsomething else"
close $file
expect "empty report" [list require_no_markers case $empty] ""
expect "three markers" [list require_no_markers case tests/cases/route_markers.rpt] {3 routing markers remain \(2 Short, 1 Metal Spacing}
expect "unparsed line" [list require_no_markers case $bad] {line not understood: something else}
expect "missing report" [list require_no_markers case [file join $::env(OUT_DIR) none.rpt]] {can't be read}
puts "route markers test: $failures failed"
exit [expr {$failures > 0}]
