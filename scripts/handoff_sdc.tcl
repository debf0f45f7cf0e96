set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
# The corner whose arrivals choose the reference registers: slow unless CORNER names another, as sign-off loads one a session.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set process [dict get {slow SS fast FF} $corner]

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${process}_nldm] $group]
  }
}
foreach lib [dict get $macro_libs $corner] {
  read_liberty $lib
}

# DESIGN AND PARASITICS
read_db $::env(INPUT)
read_spef $::env(SPEF)

# CONSTRAINTS
# The mode's SDC is read as sign-off reads it, on the extracted layout with the clock tree built, so that at_mean_arrival
# names its reference registers. They are chosen at the one corner loaded (slow for the hand-off), as in sign-off's session of that corner.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {(WARNING|ERROR) STA-\d+\]} $sdc_messages]} {
  error "$::env(SDC) does not read cleanly on $::env(INPUT)"
}

write_sdc -no_timestamp -digits 3 $::env(OUTPUT)
