source scripts/load.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# CLOCK WIRES
# Clock nets are routed on M4 to M7 and the trees mostly on M4 and M5, so clock wires are estimated on M5. Estimated on M6, the spine's tree read about 240 ps later once routed (array-groute-2).
set_wire_rc -clock -layer M5
source scripts/array_clock.tcl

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
# The clock enters at the south centre and runs up the middle channel to the spine centre. From there a line runs along the spine each way, with a repeater at every column but the nearest. Each column has three taps on its line: a tile tap beside the clock pin of its north tile and one beside that of its south tile, and a spine tap that roots the tree of the spine registers nearest that column. The spine's trees so span one column each, and share the trunk and line with the tiles they talk to.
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
set column_xs [lsort -real [dict keys $columns]]
proc nearest_column {x} {
  global column_xs
  set best 0
  for {set i 1} {$i < [llength $column_xs]} {incr i} {
    if {abs($x - [lindex $column_xs $i]) < abs($x - [lindex $column_xs $best])} {
      set best $i
    }
  }
  return $best
}

# CLOCK GATES BY COLUMN
# A clock gate whose registers lie under several columns is split: the group nearest its own place keeps it, and every other column's group gets a copy with the same enables, placed at the group's centre. A column's group of more than gate_loads registers is cut by x into parts of at most that many, each with a copy: behind one gate, a column's 520 launch flops got a tree of three levels and were clocked 140 ps after the spine's other registers (trial of array-cts-15). Each gate then hangs on the spine tap of its group's column.
set gate_loads 64
set split 0
set gate_columns [dict create]
foreach iterm $register_pins {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  set columns_loads [dict create]
  foreach load [input_loads $gclk] {
    dict lappend columns_loads [nearest_column [pin_x $load]] $load
  }
  set groups [dict create]
  dict for {column loads} $columns_loads {
    set parts [expr {([llength $loads] + $gate_loads - 1) / $gate_loads}]
    set sorted [lsort -integer -index 1 [lmap load $loads {list $load [pin_x $load]}]]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * [llength $sorted] / $parts}]
      set last [expr {($part + 1) * [llength $sorted] / $parts - 1}]
      dict set groups [list $column $part] [lmap entry [lrange $sorted $first $last] {lindex $entry 0}]
    }
  }
  set own [list [nearest_column [pin_x $iterm]] 0]
  if {![dict exists $groups $own]} {
    set own [lindex [dict keys $groups] 0]
    dict for {key loads} $groups {
      if {[llength $loads] > [llength [dict get $groups $own]]} {
        set own $key
      }
    }
  }
  dict for {key loads} $groups {
    lassign $key column part
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {pin_x $load}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {pin_y $load}]] / [llength $loads]}]
    if {$key eq $own} {
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      dict set gate_columns [$inst getName] $column
      continue
    }
    set suffix [expr {$part ? "column_${column}_$part" : "column_$column"}]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$suffix"]
    foreach pin [$inst getITerms] {
      set name [[$pin getMTerm] getName]
      if {[$pin isInputSignal] && $name ne "CLK" && [$pin getNet] ne "NULL"} {
        [$copy findITerm $name] connect [$pin getNet]
      }
    }
    set copy_net [odb::dbNet_create $block "[$inst getName]_${suffix}_gclk"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach load $loads {
      $load disconnect
      $load connect $copy_net
    }
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    [$copy findITerm CLK] connect $clock_net
    lappend register_pins [$copy findITerm CLK]
    dict set gate_columns [$copy getName] $column
    incr split
  }
}
puts "clock gates: $split copies for columns and parts of at most $gate_loads registers"

# The trunk, its lines and taps are SLVT: the latest tile flop was clocked 625.5 ps after the clock pin at SS with the late derate, against 595 ps (flat timing on array-final-5), and six LVT buffers lie on that path ahead of the tile clock pin, each about 4 ps slower than the SLVT one at the trunk's loads (SS). The tile taps are the flow settings' tile_tap_buffer, the same SLVT buffer, whose edge the tile's views assume at the clock pin.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_net [clock_buffer clock_root $trunk_buffer $clock_net $trunk_x [$port_box yMax]]
set trunk_net [clock_buffer clock_trunk $trunk_buffer $trunk_net $trunk_x [expr {$spine_centre / 2}]]
set centre_net [clock_buffer clock_centre $trunk_buffer $trunk_net $trunk_x $spine_centre]

# LINE OVER THE SRAM ROW
# The SRAM row stands across the spine centre in the west half, and over it M6 is the only horizontal layer, which the slot data, the broadcast into columns 0 and 1 and their forces also take. There the line was moved off by the global router: the line net from column 1 to column 0 got 581 um of guides for 124 um, and those columns' tile taps read 540 and 710 ps against 380 to 387 ps at the others (array-groute-7). A column whose way from the trunk crosses an SRAM at the spine centre therefore has its line repeater and its spine tap in the middle of the channel between the SRAM row and the north bank, where M4 and M6 are both free of macros.
set ram_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "nbe_tile" ? [$inst getBBox] : [continue]}
}]
set ram_top [tcl::mathfunc::max {*}[lmap box $ram_boxes {$box yMax}]]
set strip_y [expr {($ram_top + $spine_top) / 2}]
proc line_y {x} {
  global ram_boxes trunk_x spine_centre strip_y
  foreach box $ram_boxes {
    if {[$box yMin] < $spine_centre && [$box yMax] > $spine_centre && [$box xMax] > min($x, $trunk_x) && [$box xMin] < max($x, $trunk_x)} {
      return $strip_y
    }
  }
  return $spine_centre
}
# TILE TAPS
# Each tile clock pin has a tap of its own, placed in the spine beside the pin, so that the pin's edge is the tap's edge into the tile's own clock net with a few microns of wire, the same at every tile. The tile's timing views are written with that edge at the pin (tile_views.tcl). One tap at the spine centre for both tiles of a column drove each pin over 65 um or more of wire, and the twelve pins saw 49.6 to 98.4 ps at SS (array-final-11), while a view carries one edge: paths out of some tiles and into others then read better at the top than in flat timing (-25.9 ps flat into tile 10 on array-final-12). The wire from the line to each tap keeps the length that the pin's wire had, so the path has as many stages as before.
set tile_tap_master [[ord::get_db] findMaster $tile_tap_buffer]
set tap_width [$tile_tap_master getWidth]
set tap_height [$tile_tap_master getHeight]
set tap_inset [ord::microns_to_dbu [expr {2 * $row_height}]]
set spine_nets [dict create]
set line_nets [dict create]
foreach side {west east} {
  set side_columns [lsort -real [lmap x $column_xs {expr {($side eq "west") == ($x < $trunk_x) ? abs($x - $trunk_x) : [continue]}}]]
  set line_net $centre_net
  set index 0
  foreach distance $side_columns {
    set x [expr {$side eq "west" ? $trunk_x - $distance : $trunk_x + $distance}]
    set y [line_y $x]
    if {$y != $spine_centre} {
      puts [format "clock line: column at x %.1f um crosses the SRAM row, its line repeater and spine tap stand at y %.1f um" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    if {$index > 0} {
      set line_net [clock_buffer clock_line_${side}_$index $trunk_buffer $line_net $x $y]
    }
    foreach iterm [dict get $columns [lindex $column_xs [nearest_column $x]]] {
      set bank [expr {[[$iterm getInst] getOrient] eq "MX" ? "south" : "north"}]
      set tap_y [expr {$bank eq "north" ? $spine_top - $tap_inset - $tap_height : $spine_bottom + $tap_inset}]
      set tap_net [clock_buffer clock_tile_${side}_${index}_$bank $tile_tap_buffer $line_net [expr {[pin_x $iterm] - $tap_width / 2}] $tap_y]
      $iterm disconnect
      $iterm connect $tap_net
    }
    dict set spine_nets [nearest_column $x] [clock_buffer clock_spine_${side}_$index $trunk_buffer $line_net $x $y]
    dict set line_nets [nearest_column $x] [list $line_net $side $index $x]
    incr index
  }
}
# LEAD TAPS
# Lead registers (array_clock.tcl: the stall register) hang on a tap of their own in their column, which the balance sets register_lead ahead of the tiles' flops. The broadcast needs no lead since its launch registers stand one copy to a column (see nbe_bcast).
set lead_nets [dict create]
set counts [dict create lead 0]
foreach iterm $register_pins {
  set inst [$iterm getInst]
  set column [expr {[dict exists $gate_columns [$inst getName]] ? [dict get $gate_columns [$inst getName]] : [nearest_column [pin_x $iterm]]}]
  $iterm disconnect
  if {[lead_register [$inst getName]]} {
    if {![dict exists $lead_nets $column]} {
      lassign [dict get $line_nets $column] line_net side index x
      dict set lead_nets $column [clock_buffer clock_lead_${side}_$index $trunk_buffer $line_net [pin_x $iterm] [pin_y $iterm]]
    }
    $iterm connect [dict get $lead_nets $column]
    dict incr counts lead
    continue
  }
  $iterm connect [dict get $spine_nets $column]
  dict incr counts $column
}
# A column without registers near it keeps no spine tap.
dict for {column net} $spine_nets {
  if {![dict exists $counts $column]} {
    set tap [net_driver $net]
    puts "clock trunk: no registers for [$tap getName]"
    [$tap findITerm A] disconnect
    [$tap findITerm Y] disconnect
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
    dict unset spine_nets $column
  }
}
detailed_placement
puts [format "clock trunk: %d tile clock pins on %d tile taps, %d register clock pins on %d spine taps (%s) and %d lead taps (%d)" \
  [llength $tile_pins] [llength [clock_taps tile]] [llength $register_pins] [dict size $spine_nets] \
  [join [lmap column [lsort -integer [dict keys $spine_nets]] {dict get $counts $column}] ", "] \
  [dict size $lead_nets] [dict get $counts lead]]

# TREES
# Each spine and lead tap, the configuration clock and each gated clock get a tree of their own, so the trunk is left as built.
set tree_nets [concat [dict values $spine_nets] [dict values $lead_nets] [list [[$block findBTerm cfg_clk] getNet]]]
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

# LONG LEAVES (array_clock.tcl)
split_long_leaves 60
detailed_placement

# TAP AND LATENCY BALANCE
# A tile's flops are clocked its Liberty's clock tree path after its clock pin, and the spine's registers must be clocked with them, since the broadcast, the stall and the forces cross at full rate. The configuration clock's registers are first delayed by a chain of buffers at its pin until their mean arrival meets the latest tile clock pin plus the tile's insertion delay. Then near tile taps are padded to the latest tile clock pin, each spine tap to the tiles' flops, and every early register leaf to the same target, on placement estimates; the global route stage balances again on routed estimates.
proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
proc delay_loads {net count name} {
  set loads [input_loads $net]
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
set config_net [[$block findBTerm cfg_clk] getNet]
set step 18.0
for {set round 0} {$round < 5} {incr round} {
  # The tile taps are padded to the latest tile clock pin below, so the tiles' flops will stand the tile's insertion delay after it.
  set target [expr {[tcl::mathfunc::max {*}[dict values [tap_means [clock_arrivals placement] tile]]] + [tile_insertion slow]}]
  set late [expr {$target - [register_mean cfg_clk]}]
  puts [format "configuration clock round %d: %.1f ps early against the tiles' flops (slow)" $round $late]
  if {$late < 10} break
  set count [expr {max(1, int(round($late / $step)))}]
  set config_net [delay_loads $config_net $count clock_config_delay_$round]
  estimate_parasitics -placement
  set step [expr {max(5.0, ($late - ($target - [register_mean cfg_clk])) / $count)}]
}
balance_taps placement 8 10 cts 1
report_taps placement "after balance"
write_db $build/8_cts_tree.odb

# SRAMS ON THE REGISTER TREE
# Each SRAM is clocked from the leaf net of the nearest spine flop whose tree grows from the SRAM's own clock net, through a buffer of its own beside that flop, so that the SRAM's clock pin and the wire to it do not slow the leaf's flops.
proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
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
      set best_pin $clock_pin
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no register leaf on $clock_name for [[$pin getInst] getName]"
  }
  set ram_name [string map {/ _ . _ \\ "" \[ "" \] ""} [[$pin getInst] getName]]
  set box [$best_pin getBBox]
  $pin connect [clock_buffer clock_sram_$ram_name BUFx12f_ASAP7_75t_L $best [$box xMin] [$box yMin]]
  puts [format "SRAM clock: %s from %s (tree of %s), %.1f um from its flop" [[$pin getInst] getName] [$best getName] $clock_name [ord::dbu_to_microns $best_distance]]
}
detailed_placement

# SCAN ORDER BY CLOCK LEAF
# The scan stage stitched each chain's spine segment by place, before the tree existed, so neighbours in a chain often hang on different leaves, whose skew a link sees in full. Each segment is stitched again with its flops grouped by leaf: the leaves in the order of their last flop in the old segment, the flops of a leaf in their old order. The segment so keeps its length, polarity and last flop, which the scan output was placed for. The chain list of the scan stage keeps its tiles, lengths and polarities; the new spine order is written to the reports.
set listing [open $build/scan_chains.txt]
set segments [dict create]
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set segments $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend segments $chain $name
  }
}
close $listing
set order_report [open $reports/8_cts_scan_order.txt w]
set relinked 0
set cross_before 0
set cross_after 0
dict for {chain names} $segments {
  set flops [lmap name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan chain $chain: flop $name is not in the database"
    }
    set inst
  }]
  set rank [dict create]
  set index 0
  foreach inst $flops {
    dict set rank [[$inst findITerm CLK] getNet] $index
    incr index
  }
  set keyed {}
  set index 0
  set previous_leaf ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr cross_before
    }
    set previous_leaf $leaf
    lappend keyed [list $inst [dict get $rank $leaf] $index]
    incr index
  }
  set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
  set previous [$block findNet scan_tiles_out_$chain]
  if {$previous eq "NULL"} {
    error "scan chain $chain: net scan_tiles_out_$chain is missing"
  }
  set old_nets {}
  set previous_leaf ""
  puts $order_report "chain $chain"
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $previous
      incr relinked
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr cross_after
    }
    set previous_leaf $leaf
    set previous [[$inst findITerm QN] getNet]
    puts $order_report "  [$inst getName]"
  }
  # Buffers that the scan stage's repair put on the old links, and that now drive nothing, come out.
  foreach net [lsort -unique $old_nets] {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
    }
  }
}
close $order_report
puts "scan order: $relinked links changed; links between leaves $cross_before before, $cross_after after"
detailed_placement

# CONSTRAINTS AGAINST THE TREE
# Port delays now count from the mean clock arrival at the registers. The test ports are set again as in the load step.
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach port [get_ports -quiet {scan_en test_mode}] {
  unset_case_analysis $port
}
set test_inputs [get_ports -quiet {scan_en test_mode scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_port_budget $test_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $test_inputs
set_output_delay {*}[at_mean_arrival clk] -max $scan_port_budget [get_ports scan_out[*]]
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
# Setup repair may take buffers out (it removed 800 in array-cts-6), which left broadcast nets of 400 um unbuffered and slews up to 1.25 ns; buffer removal is off, and the electrical repair runs again after it. Routed, the top of array-cts-13 had 1,363 pins over the 150 ps limit, up to 419 ps (run signoff_array_3), against none on these estimates, so the electrical repair keeps a margin of 20% of the limit.
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_design -slew_margin 20
repair_hold 20 5
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners "after repair"
report_taps placement "after repair"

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
