source scripts/load.tcl
set block [ord::get_db_block]

# CROSS-COLUMN SELECTS BESIDE THEIR REGISTERS
# The stationary drain selects one tile's force in an AND-OR over all twelve tiles and registers it in u_force_out
# (drain_force). Synthesis groups that AND-OR without regard to the floorplan, and global placement puts each gate between
# the tiles that it happens to combine: on the thirteenth pass the gate that takes g_tile[9]'s sf_data[2] also took tiles 1,
# 2 and 3, and stood at x = 206 um, so the bit ran 290 um west from tile 9 (x = 493 um) and 220 um back east to its register
# (x = 429 um). That path missed setup by 35.4 ps at SS on the final top (array-final-13), and the drain bits were the worst
# endpoints after every whole re-route of that pass (-43.3 ps and -55.0 ps at SS), and in earlier passes (array-final-8,
# flat-ref-1). Every tile's bit has to reach the register in any case, so the shortest wire for each is a straight line
# to the register: the select's gates are moved beside the register that they feed, and each tile's wire then runs to it
# directly, which does not lengthen the path of any tile whose gate stood on the way.
#
# The registers are found by structure: a register of the top that one tile output reaches through combinational logic
# of the top, and that tiles of three or more columns reach so. The adder tree joins at most two columns before its first
# register and is left as placed. The gates moved are those on the way from tile outputs to such a register, so the select
# lines from u_ctrl, which no tile output drives, stay where the placer put them.
estimate_parasitics -placement

# The top itself stands in a cone where a port is its start or end; it is no cell to move.
proc leaf {cell} {
  return [expr {[sta::sta_to_db_inst $cell] ne "NULL"}]
}

proc sequential {cell} {
  return [expr {[leaf $cell] && [[[sta::sta_to_db_inst $cell] getMaster] isSequential]}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin]]
}

set tiles [get_cells -filter "ref_name == nbe_tile" *]
set column_of [dict create]
foreach tile $tiles {
  dict set column_of [get_full_name $tile] [lindex [location [sta::sta_to_db_inst $tile]] 0]
}
set column_count [llength [lsort -unique [dict values $column_of]]]
if {[llength $tiles] < 2 || $column_count < 3} {
  error "[llength $tiles] tiles in $column_count columns: no select across three columns can exist"
}

# Top registers reached from each tile output, with the columns that reach them.
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set reached [dict create]
foreach pin $tile_outputs {
  set tile_name [get_full_name [get_cells -of_objects $pin]]
  set column [dict get $column_of $tile_name]
  foreach end [get_fanout -from $pin -flat -endpoints_only] {
    set cell [get_cells -of_objects $end]
    if {[get_property $cell ref_name] eq "nbe_tile" || ![sequential $cell]} continue
    dict set reached $end $column 1
  }
}
set selects {}
dict for {end columns} $reached {
  if {[dict size $columns] >= 3} {
    lappend selects $end
  }
}
if {[llength $selects] == 0} {
  error "no register of the top is reached from tiles of three or more columns"
}

# Cells downstream of any tile output, so that a register's fan-in can be cut to the part that carries tile data.
set downstream [dict create]
foreach cell [get_fanout -from $tile_outputs -flat -only_cells] {
  dict set downstream [get_full_name $cell] 1
}

proc select_slack {ends} {
  set worst ""
  foreach end $ends {
    set value [get_property $end slack_max]
    if {[string is double -strict $value] && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# Each gate goes to the mean origin of the registers that it feeds.
set targets [dict create]
set select_buffers [dict create]
set groups [dict create]
foreach end $selects {
  set register [get_cells -of_objects $end]
  set register_inst [sta::sta_to_db_inst $register]
  dict incr groups [regsub {\[\d+\].*$|\$.*$} [get_full_name $register] {}]
  foreach cell [get_fanin -to $end -flat -only_cells] {
    if {![leaf $cell] || [sequential $cell] || [get_property $cell ref_name] eq "nbe_tile"} continue
    if {[get_property $cell is_buffer]} {
      dict set select_buffers [get_full_name $cell] $cell
    } elseif {[dict exists $downstream [get_full_name $cell]]} {
      dict lappend targets $cell [location $register_inst]
    }
  }
}
dict for {group count} $groups {
  puts "drain placement: $count registers of $group reached from three or more columns"
}

# The timing-driven global placement buffered those nets for the old places of the gates. A buffer in the registers'
# fan-in whose every endpoint is one of these registers serves the selects alone (the tile data, most of the select lines)
# and is removed; the nets are repaired again from the gates' new places. A buffer that also leads elsewhere stays, since
# its net serves other paths: the stall into the tiles (on the way to u_tree/quad_valid) and sf_ready into each tile. A
# moved gate's input behind such buffers is joined instead to the net ahead of the first of them, so that it does not hang
# at the far end of a chain laid for another load. Without that, the worst drain path on the fourteenth pass's routed top
# (drain_force[77], -26.2 ps at SS, array-route-14) ran from u_ctrl/sf_ready[2] through four placement buffers west to
# x = 224 um, toward tile 2 and where the gates had stood, and back east to the moved gate; and removing every buffer in
# the fan-in (a trial on that pass's global placement) rebuffered the stall net and took its path into g_tile[10] from
# the placement's worst +26.6 ps to +10.1 ps (ideal clock).
set select_ends [dict create]
foreach end $selects {
  dict set select_ends $end 1
}
set removable {}
set shared {}
dict for {name cell} $select_buffers {
  set alone 1
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach end [get_fanout -from $pin -flat -endpoints_only] {
      if {![dict exists $select_ends $end]} {
        set alone 0
        break
      }
    }
  }
  if {$alone} {
    lappend removable $name
  } else {
    lappend shared $name
  }
}
set buffer_masters [dict create]
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_buffer]} {
    dict set buffer_masters [get_name $lib_cell] 1
  }
}
set slack_before [select_slack $selects]
set buffers $removable
set moves {}
set kept {}
set tile_output_set [dict create]
foreach pin $tile_outputs {
  dict set tile_output_set $pin 1
}
dict for {cell spots} $targets {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isFixed]} {
    error "cell [get_full_name $cell] on a select is fixed"
  }
  # The register side: the mean origin of the registers that the gate feeds.
  set rx [expr {[tcl::mathop::+ {*}[lmap spot $spots {lindex $spot 0}]] / double([llength $spots])}]
  set ry [expr {[tcl::mathop::+ {*}[lmap spot $spots {lindex $spot 1}]] / double([llength $spots])}]
  # The sources: every tile output that reaches the gate, and every register of the top that starts a path into it (the
  # select lines from u_ctrl). A path from a source through the gate to the register makes no detour only while the gate
  # stands in the box between the two; the boxes of all the gate's sources share at least the register's place. The gate
  # is moved to the nearest point of that common part. Counting the tile outputs alone (f360db2) kept a gate that joins two
  # tiles on one side where it stood, and its select line then ran out to it and back: on the fourteenth pass's trial to
  # global route (array-groute-22) the worst drain path, drain_force[82], went from u_ctrl/sf_ready[2] west to such a gate
  # and through six repeaters back east (+38.9 ps on placement estimates, against +33.9 ps for array-groute-21).
  set x_low $rx
  set x_high $rx
  set y_low $ry
  set y_high $ry
  set first 1
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set sources {}
  foreach start [get_fanin -to $inputs -flat] {
    if {[dict exists $tile_output_set $start]} {
      lassign [[sta::sta_to_db_pin $start] getAvgXY] ok sx sy
      if {!$ok} {
        error "tile output [get_full_name $start] has no place"
      }
      lappend sources $sx $sy
    }
  }
  if {[llength $sources] == 0} {
    error "gate [get_full_name $cell] on a select is reached from no tile output"
  }
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    set source_cell [get_cells -quiet -of_objects $start]
    if {$source_cell eq "" || ![leaf $source_cell] || ![sequential $source_cell] || [get_property $source_cell ref_name] eq "nbe_tile"} continue
    lappend sources {*}[location [sta::sta_to_db_inst $source_cell]]
  }
  foreach {sx sy} $sources {
    set box [list [expr {min($sx, $rx)}] [expr {max($sx, $rx)}] [expr {min($sy, $ry)}] [expr {max($sy, $ry)}]]
    if {$first} {
      lassign $box x_low x_high y_low y_high
      set first 0
    } else {
      set x_low [expr {max($x_low, [lindex $box 0])}]
      set x_high [expr {min($x_high, [lindex $box 1])}]
      set y_low [expr {max($y_low, [lindex $box 2])}]
      set y_high [expr {min($y_high, [lindex $box 3])}]
    }
  }
  lassign [location $inst] gx gy
  set x [expr {round(min(max($gx, $x_low), $x_high))}]
  set y [expr {round(min(max($gy, $y_low), $y_high))}]
  if {$x != $gx || $y != $gy} {
    lappend moves $inst $x $y
  } else {
    lappend kept $inst
  }
}
if {[llength $moves] == 0} {
  error "no gate stands between the tile outputs and the selects' registers"
}
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

# The net ahead of a chain of buffers: from the driver of a net, back through buffers to the first other driver.
proc chain_root {net} {
  global buffer_masters
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "" || ![dict exists $buffer_masters [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return $net
    }
    set net $input
  }
}
set rehung 0
foreach {inst x y} $moves {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set root [chain_root $net]
    if {$root ne $net} {
      $iterm disconnect
      $iterm connect $root
      incr rehung
    }
  }
}
puts "drain placement: [llength $shared] buffers kept, since they also lead elsewhere; $rehung gate inputs joined to the net ahead of their buffer chain"

proc net_length {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set total 0
  dict for {name net} $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 1} {
      set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
  }
  return [list [dict size $nets] [expr {$total / 1000.0}]]
}
set gates [concat [lmap {inst x y} $moves {set inst}] $kept]
lassign [net_length $gates] net_count wire_before
foreach {inst x y} $moves {
  $inst setLocation $x $y
}
lassign [net_length $gates] net_count wire_after
puts [format "drain placement: %d buffers removed; of %d gates before %d registers, %d moved and %d kept; their %d nets %.0f um to %.0f um (half-perimeter, unbuffered)" \
  [llength $buffers] [llength $gates] [llength $selects] [expr {[llength $moves] / 3}] [llength $kept] $net_count $wire_before $wire_after]

# REPAIR
# The placement stage after this one repairs slew and capacitance again and legalizes; setup is repaired here, since the
# nets of the selects have lost the buffers that the timing-driven placement gave them. The clock is still ideal.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
estimate_parasitics -placement
puts [format "drain placement: worst setup slack at those registers %.1f ps as placed, %.1f ps after the move and repair (placement estimate, ideal clock)" \
  $slack_before [select_slack $selects]]
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build/5_drain.odb
