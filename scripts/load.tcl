set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set build $::env(BUILD_DIR)

# LIBRARIES
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${process}_nldm] $group]
    }
  }
  foreach lib [dict get $macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# LAYOUT VIEWS
if {[file extension $::env(INPUT)] eq ".odb"} {
  read_db $::env(INPUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_verilog $::env(INPUT)
  link_design $::env(LEVEL)
}

# CONSTRAINTS
# A constraint that names a missing object is only a warning in OpenSTA, so the read is captured and any such warning stops the stage.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING STA-\d+\] [^\n]* not found} $sdc_messages]} {
  error "$::env(SDC) names objects that do not exist"
}

# TEST PORTS
# The flow leaves the scan enable and the test mode free, so that their nets are buffered like any other and shift paths get hold repair. The test ports are then timed against the core clock like the broadcast. Sign-off times them in the shift mode and holds both by case analysis in the functional mode.
foreach port [get_ports -quiet {scan_en test_mode}] {
  unset_case_analysis $port
}
set test_inputs [get_ports -quiet {scan_en test_mode scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_port_budget $test_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $test_inputs
set_output_delay {*}[at_mean_arrival clk] -max $scan_port_budget [get_ports scan_out[*]]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out[*]]
# The scan enable and the test mode settle within a shift cycle of 4 ns, which the shift mode times, so the flow does not hold them to the core clock for setup.
set_false_path -setup -from [get_ports -quiet {scan_en test_mode}]

# PARASITICS AND CELLS
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
