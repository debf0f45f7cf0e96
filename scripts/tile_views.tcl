# The clock port's driving cell would add its delay to every arc of the timing view, so the SDC is read with the clock left out of the drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports [lmap port [lindex $args end] {expr {[get_name $port] eq "clk" ? [continue] : $port}}]
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
# A routed tile has its extracted parasitics beside its database, and its clock tree is propagated.
set spef [file rootname $::env(INPUT)].spef
set routed [file exists $spef]
if {$routed} {
  set ::clock_tree_built 1
}
source scripts/load.tcl
# The views go to VIEWS_DIR: the hand-off views of the routed tile, or the early views that the top is placed against.
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $views

# One corner is loaded in each session, so the view carries that corner's own clock-to-output.
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}
# The array drives each tile clock pin from a tap of its own beside the pin (the flow settings' tile_tap_buffer, array_cts.tcl), so every pin sees that buffer's edge into the tile's clock net, with a few microns of wire. The view is written with that edge at the pin: the edge is found here, in this corner, with the tap buffer as the pin's driving cell, and the driving cell is then taken off again, since write_timing_model would count its delay into every arc. Before the taps stood beside the pins, one tap drove two pins over long wires, the twelve pins saw 49.6 to 98.4 ps at SS (array-final-11), and no single edge in the view matched every tile: at 100 ps the paths into the faster tiles read up to 14.9 ps better at the top than flat (array-final-12). The tap's own input edge is taken as tap_input_edge, a value within the range that the array's lines give at SS; the output edge changes little with it.
set tap_input_edge 50
sdc_set_driving_cell -lib_cell $tile_tap_buffer -pin Y -input_transition_rise $tap_input_edge -input_transition_fall $tap_input_edge [get_ports clk]
set clock_edge [tcl::mathfunc::max [get_property [get_ports clk] slew_max_rise] [get_property [get_ports clk] slew_max_fall]]
if {![string is double -strict $clock_edge] || $clock_edge <= 0} {
  error "no clock edge at the tile clock pin with $tile_tap_buffer as its driving cell: '$clock_edge'"
}
# A driving cell of NULL removes the tap buffer from the pin again (the set_driving_cell command has no option for that).
foreach port [get_ports clk] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
set_input_transition $clock_edge [get_ports clk]
if {abs([get_property [get_ports clk] slew_max_rise] - $clock_edge) > 0.01} {
  error "the clock pin's edge reads [get_property [get_ports clk] slew_max_rise] ps after the driving cell was taken off, not $clock_edge ps"
}
puts [format "timing view %s: clock edge at the pin %.1f ps, from %s" $corners $clock_edge $tile_tap_buffer]

# DERATES IN THE CHECKS
# write_timing_model leaves the SDC's timing derates out of every arc (in an sta session on a test netlist of three buffers and a flop, not kept, the setup arc came out the same with derates of 0.5 and 1.5 as without). The top derates a view's delay arcs, clock-to-output among them, as cell delays, which covers the tile's inside of those paths as flat timing does; but it does not derate the setup and hold arcs, so the tile's internal data path from an input pin and its internal clock path, which flat timing derates late and early, count at their nominal delays there. On the twelfth pass's re-routed top, the broadcast into tile 0 read +46.0 ps with the view and +6.2 ps flat, and the stall into tile 0 +5.1 ps and -17.9 ps (sta session and flat timing on array-eco-12). Each input's check arcs are therefore raised by what the derates take from its slack in this session: the slacks are read with the SDC's derates, the derates are set to 1, the slacks are read again, and the difference for each pin, edge and check goes onto the matching constraint in the written view. The difference also holds the derate of the input's driving cell, a few tenths of a picosecond, on the safe side.
proc input_slacks {} {
  set slacks [dict create]
  foreach port [get_ports -filter "direction == input"] {
    set name [get_name $port]
    if {$name eq "clk"} continue
    dict set slacks $name [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {get_property $port $property}]
  }
  return $slacks
}
set derated [input_slacks]
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}
set nominal [input_slacks]
set deltas [dict create]
set unconstrained 0
dict for {name values} $derated {
  set raise {}
  foreach with $values without [dict get $nominal $name] {
    if {![string is double -strict $with] || ![string is double -strict $without] || abs($with) > 1e6 || abs($without) > 1e6} {
      lappend raise 0.0
      continue
    }
    if {$without - $with < -0.01} {
      error "input $name: slack $with ps with the derates is better than $without ps without them"
    }
    lappend raise [expr {max(0.0, $without - $with)}]
  }
  if {[tcl::mathop::+ {*}$raise] == 0.0} {
    incr unconstrained
    continue
  }
  dict set deltas $name $raise
}
if {[dict size $deltas] == 0} {
  error "no input of the tile lost slack to the derates, so the check arcs would be left nominal"
}
write_timing_model -library_name nbe_tile_$corners $views/nbe_tile_$corners.lib
set lib_file [open $views/nbe_tile_$corners.lib]
set lines [split [read $lib_file] \n]
close $lib_file
set pin ""
set check ""
set edge ""
set raised 0
set worst_setup 0.0
set worst_hold 0.0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type\s*:\s*(setup|hold)_rising;} $line -> check]} {
  } elseif {[regexp {timing_type\s*:} $line]} {
    set check ""
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
  } elseif {$check ne "" && [dict exists $deltas $pin] && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);\s*)$} $line -> head value tail]} {
    set index [expr {($check eq "setup" ? 0 : 2) + ($edge eq "fall" ? 1 : 0)}]
    set delta [lindex [dict get $deltas $pin] $index]
    set line [format "%s%.5f%s" $head [expr {$value + $delta}] $tail]
    incr raised
    if {$check eq "setup"} {
      set worst_setup [expr {max($worst_setup, $delta)}]
    } else {
      set worst_hold [expr {max($worst_hold, $delta)}]
    }
  }
  lappend out $line
}
if {$raised == 0} {
  error "no setup or hold arc of the written view matched the inputs that lost slack to the derates"
}
set lib_file [open $views/nbe_tile_$corners.lib w]
puts -nonewline $lib_file [join $out \n]
close $lib_file
puts [format "timing view %s: %d check values raised for the derates on %d inputs (%d inputs without a constrained path), setup by up to %.1f ps, hold by up to %.1f ps" \
  $corners $raised [dict size $deltas] $unconstrained $worst_setup $worst_hold]
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/nbe_tile.lef
}
