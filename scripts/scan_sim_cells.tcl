yosys -import
set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(OUTPUT)

# CELL MODELS FROM LIBERTY
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_TT_nldm] $group]
  }
}
foreach library $libraries {
  read_liberty -ignore_miss_func $library
}
write_verilog -noattr $output

# CLOCK GATES
# Liberty gives the clock gates no function, so they are written here: the enable or the test enable passes through a latch while CLK is low.
set models [open $output a]
foreach library $libraries {
  set text [exec zcat -f $library]
  foreach {match cell} [regexp -all -inline {cell \((ICG\w+)\)} $text] {
    puts $models "module $cell (input CLK, input ENA, input SE, output GCLK);"
    puts $models "  reg enable;"
    puts $models "  always @* if (!CLK) enable = ENA | SE;"
    puts $models "  assign GCLK = CLK & enable;"
    puts $models "endmodule"
  }
}
close $models
