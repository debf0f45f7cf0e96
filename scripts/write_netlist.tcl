read_db $::env(INPUT)

# A test case may damage the design before the netlist is written.
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# Taps, fillers and decaps have no function and no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT)
