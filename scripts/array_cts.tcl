source scripts/load.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# CLOCK WIRES
# The trunk is routed on the upper layers, so clock wires are estimated on M6.
set_wire_rc -clock -layer M6

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on the tiles' macro tree and clock them far ahead of the spine's flops. Their clock pins are taken off the clock and joined to the register tree once it is built.
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "nbe_tile"} {
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "SRAM [$inst getName] has no clock pin on a net"
    }
    lappend rams [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# CLOCK TRUNK
# The clock enters at the south centre and runs up the middle channel to the spine centre. From there a line runs along the spine each way, with a repeater at every column but the nearest, and each column has a tap that drives its north and south tile clock pins. ASAP7's buffers are slow at the slow corner, so the repeaters stand far apart, and the spine's registers hang on a root of their own at the centre.
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}
proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set clock_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set tile_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] getName] eq "nbe_tile"} {
    lappend tile_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
set spine_bottom 0
set spine_top inf
set columns [dict create]
foreach iterm $tile_pins {
  set box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
  dict lappend columns [pin_x $iterm] $iterm
}
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

set trunk_net [clock_buffer clock_root BUFx16f_ASAP7_75t_L $clock_net $trunk_x [$port_box yMax]]
set trunk_net [clock_buffer clock_trunk BUFx16f_ASAP7_75t_L $trunk_net $trunk_x [expr {$spine_centre / 2}]]
set centre_net [clock_buffer clock_centre BUFx16f_ASAP7_75t_L $trunk_net $trunk_x $spine_centre]
set taps {}
foreach side {west east} {
  set side_columns [lsort -real [lmap x [dict keys $columns] {expr {($side eq "west") == ($x < $trunk_x) ? abs($x - $trunk_x) : [continue]}}]]
  set line_net $centre_net
  set index 0
  foreach distance $side_columns {
    set x [expr {$side eq "west" ? $trunk_x - $distance : $trunk_x + $distance}]
    if {$index > 0} {
      set line_net [clock_buffer clock_line_${side}_$index BUFx16f_ASAP7_75t_L $line_net $x $spine_centre]
    }
    set tap_net [clock_buffer clock_tap_${side}_$index BUFx12f_ASAP7_75t_L $line_net $x $spine_centre]
    foreach key [dict keys $columns] {
      if {abs($key - $x) < 1} {
        foreach iterm [dict get $columns $key] {
          $iterm disconnect
          $iterm connect $tap_net
        }
      }
    }
    lappend taps clock_tap_${side}_$index
    incr index
  }
}
set spine_net [clock_buffer clock_spine BUFx16f_ASAP7_75t_L $centre_net $trunk_x $spine_centre]
foreach iterm $register_pins {
  $iterm disconnect
  $iterm connect $spine_net
}
detailed_placement
puts [format "clock trunk: %d tile clock pins on %d column taps, %d register clock pins on the spine root" [llength $tile_pins] [llength $taps] [llength $register_pins]]

# TAP BALANCE
# Near columns are padded with delay buffers ahead of their taps until every tile clock pin is within 10 ps of the latest at the slow corner.
proc delay_pin {iterm count name} {
  set box [[$iterm getInst] getBBox]
  set input [$iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    set input [clock_buffer ${name}_$index BUFx4f_ASAP7_75t_L $input [$box xMin] [$box yMin]]
  }
  $iterm disconnect
  $iterm connect $input
}
set_propagated_clock [all_clocks]
set sta_tile_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == nbe_tile" *] -filter "name == clk"] {
  dict set sta_tile_pins [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] $pin
}
set padding 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach tap $taps {
    set loads [lmap iterm [[[[$block findInst $tap] findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    dict set arrivals $tap [get_property [dict get $sta_tile_pins [string map {\\ ""} [[[lindex $loads 0] getInst] getName]]] arrival_max_rise]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early [lmap tap $taps {expr {[dict get $arrivals $tap] < $latest - 10 ? $tap : [continue]}}]
  puts [format "tap balance round %d: tile clock pins from %.1f to %.1f ps, %d taps early" $round [tcl::mathfunc::min {*}[dict values $arrivals]] $latest [llength $early]]
  if {[llength $early] == 0} break
  foreach tap $early {
    delay_pin [[$block findInst $tap] findITerm A] 1 ${tap}_pad_$round
    incr padding
  }
  detailed_placement
}
puts "tap balance: $padding delay buffers"

# TREES
# The spine's root, the configuration clock and the gated clocks get a tree each, so the trunk is left as built.
set tree_nets [list $spine_net [[$block findBTerm cfg_clk] getNet]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
detailed_placement

# CLONED CLOCK GATES
# The tree builder may clone a clock gate to split its loads and, for nets named with -clk_nets, leaves the clone's clock pin unconnected. Each clone takes the clock of the gate it was cloned from, and any sequential cell or clock gate still without a clock stops the stage.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] || [[$inst findITerm CLK] getNet] ne "NULL"} continue
  if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original] || [set source [$block findInst $original]] eq "NULL"} {
    error "clock gate [$inst getName] has no clock and no original to take it from"
  }
  [$inst findITerm CLK] connect [[$source findITerm CLK] getNet]
  puts "cloned clock gate: [$inst getName] clocked like $original"
}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no clock"
  }
}

estimate_parasitics -placement

# LATENCY BALANCE
# A tile's flops are clocked its Liberty's clock tree path after its clock pin, and the spine's flops must be clocked with them, since the broadcast, the stall and the forces cross at full rate. The spine's root and then the configuration clock are delayed by chains of buffers until their mean arrivals at the slow corner meet the tiles' flops within 10 ps.
proc tile_insertion {corner} {
  set lib [open build/nbe_tile/views/nbe_tile_$corner.lib]
  set text [read $lib]
  close $lib
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> rise fall]} {
    error "no clock tree path in the tile's $corner view"
  }
  return [expr {($rise + $fall) / 2}]
}
proc mean_arrival {pins} {
  if {[llength $pins] == 0} {
    error "no clock pins to average"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc spine_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc arrivals {} {
  estimate_parasitics -placement
  set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == nbe_tile" *] -filter "name == clk"]
  return [list [expr {[mean_arrival $tile_pins] + [tile_insertion slow]}] [mean_arrival [spine_clock_pins clk]] [mean_arrival [spine_clock_pins cfg_clk]]]
}
proc report_balance {stage} {
  lassign [arrivals] tiles spine config
  puts [format "%s: mean clock arrival at the tiles' flops %.1f ps, at the spine's clk flops %.1f ps, at its cfg_clk flops %.1f ps (slow)" $stage $tiles $spine $config]
}

# Every load of the net moves to the end of a new chain of buffers that the net drives.
proc delay_loads {net count name} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set box [[lindex $loads 0] getBBox]
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set input [clock_buffer ${name}_$index BUFx4f_ASAP7_75t_L $input [$box xMin] [$box yMin]]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  return $input
}

report_balance "after tree"
set config_net [[$block findBTerm cfg_clk] getNet]
set inserted 0
foreach target {spine config} {
  set step 0
  for {set round 0} {$round < 5} {incr round} {
    lassign [arrivals] tiles spine config
    set late [expr {$target eq "spine" ? $tiles - $spine : $spine - $config}]
    if {$late < 10} break
    # The first round inserts one buffer; later rounds insert what the rest needs at the delay that the rounds before gave.
    set count [expr {$round == 0 ? 1 : max(1, int(round($late / $step)))}]
    set before [expr {$target eq "spine" ? $spine : $config}]
    if {$target eq "spine"} {
      delay_pin [[$block findInst clock_spine] findITerm A] $count clock_spine_delay_${round}
    } else {
      set config_net [delay_loads $config_net $count clock_config_delay_${round}]
    }
    incr inserted $count
    lassign [arrivals] tiles spine config
    set after [expr {$target eq "spine" ? $spine : $config}]
    set step [expr {max(5.0, ($after - $before) / $count)}]
    puts [format "latency balance: %d buffers for the %s, %.1f ps each" $count $target $step]
  }
}
puts "latency balance: $inserted delay buffers"
report_balance "after balance"
write_db $build/8_cts_tree.odb

# SRAMS ON THE REGISTER TREE
# Each SRAM joins the leaf net of the nearest spine flop whose tree grows from the SRAM's own clock net.
proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
set roots [dict create]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  if {$leaf eq "NULL"} continue
  if {![dict exists $roots [$leaf getName]]} {
    dict set roots [$leaf getName] [tree_root $leaf]
  }
  lappend leaves [list $clock_pin $leaf [dict get $roots [$leaf getName]]]
}
foreach ram $rams {
  lassign $ram pin clock_name
  set best ""
  set best_distance inf
  foreach entry $leaves {
    lassign $entry clock_pin leaf root
    if {$root ne $clock_name} continue
    set d [distance $clock_pin $pin]
    if {$d < $best_distance} {
      set best $leaf
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no register leaf on $clock_name for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "SRAM clock: %s on %s (tree of %s), %.1f um from its flop" [[$pin getInst] getName] [$best getName] $clock_name [ord::dbu_to_microns $best_distance]]
}

# CONSTRAINTS AGAINST THE TREE
# Port delays now count from the mean clock arrival at the registers. The test ports are set again as in the load step.
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach port [get_ports -quiet {scan_en test_mode}] {
  unset_case_analysis $port
}
set test_inputs [get_ports -quiet {scan_en test_mode scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 450 $test_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $test_inputs
set_output_delay {*}[at_mean_arrival clk] -max 450 [get_ports scan_out[*]]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out[*]]
set_false_path -setup -from [get_ports -quiet {scan_en test_mode}]
# The chains' ends lie far from their ports at the array's edge, and only the shift mode, at 4 ns, times those paths.
set_false_path -setup -from [get_ports scan_in[*]]
set_false_path -setup -to [get_ports scan_out[*]]
set_propagated_clock [all_clocks]

proc report_corners {stage} {
  foreach corner {slow fast} {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    }
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $stage $corner {*}$figures]
  }
}
estimate_parasitics -placement
report_corners "after tree"

# TIMING REPAIR
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners "after repair"
report_balance "after repair"

# REPORTS
report_clock_skew
report_clock_latency -clock clk > $reports/8_cts_latency.txt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end -digits 1 > $reports/8_cts_${corner}_setup_ends.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end -digits 1 > $reports/8_cts_${corner}_hold_ends.txt
}
report_checks -scenes slow -path_delay max -fields {fanout cap slew} -digits 1 > $reports/8_cts_worst_path.txt
report_design_area

write_db $build/8_cts.odb
