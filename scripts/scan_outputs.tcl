# SCAN OUTPUTS
# Shared by the top's scan stage (array_scan.tcl) and its ECO stage (array_eco.tcl).
# The scan stage moves each scan_out port to the south edge below the channel nearest its chain's last flop. The buffers that placement had put on the port's net stay where the port had been: on array-route-4 the net of scan_out[4] ran from the spine at x = 438 um east to the die's east edge, down to the south edge, and then 222 um unbuffered back west to the port (433 ps of slew, run signoff_array_5). Those buffers are taken out, and each chain's end is buffered again along the way the wire goes: along the spine to the channel above the port, then down the channel, with a BUFx12f at most step_um apart. The chain's own end buffer (scan_out_buffer_N, from the scan stage) stays. Needs net_driver (array_clock.tcl).
proc buffer_scan_outputs {step_um} {
  set block [ord::get_db_block]
  set scan_removed 0
  set scan_added 0
  set scan_step [ord::microns_to_dbu $step_um]
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} continue
    set port_net [$bterm getNet]
    set net $port_net
    set chain {}
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "[$bterm getName]: no scan_out_buffer on the way back from the port"
      }
      if {[string match scan_out_buffer_* [$driver getName]]} break
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    set head [[$driver findITerm Y] getNet]
    set start [$driver getBBox]
    set inner {}
    foreach inst $chain {
      set input [[$inst findITerm A] getNet]
      if {$input ne $head} {
        lappend inner $input
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
      incr scan_removed
    }
    foreach net $inner {
      if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "[$net getName] still has pins after its buffers were taken out"
      }
      odb::dbNet_destroy $net
    }
    # The way: along the spine from the chain's end to above the port, then down to the port.
    set port_box [$bterm getBBox]
    set x0 [$start xMin]
    set y0 [$start yMin]
    set x1 [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set y1 [expr {[$port_box yMax] + [ord::microns_to_dbu 2]}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil(double($length) / $scan_step)))}]
    set input $head
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set along [expr {$length * $stage / $stages}]
      if {$along <= abs($x1 - $x0)} {
        set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
      }
      set name [string map {[ _ ] ""} [$bterm getName]]_buffer_$stage
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
      [$inst findITerm A] connect $input
      if {$stage == $stages} {
        [$inst findITerm Y] connect $port_net
      } else {
        set input [odb::dbNet_create $block ${name}_net]
        [$inst findITerm Y] connect $input
      }
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      incr scan_added
    }
    puts [format "%s: %d buffers taken out, %d put along %.1f um" [$bterm getName] [llength $chain] $stages [ord::dbu_to_microns $length]]
  }
  puts "scan outputs: $scan_removed buffers taken out, $scan_added put in"
}
