# Procedures shared by the top's ECO stages: the repair before the whole top is routed again (array_eco.tcl), the trim of the re-routed top (array_trim.tcl) and the touch-up of the trimmed, routed top (array_touch.tcl).

# CONSTRAINTS ON EXTRACTED CLOCKS
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read: load.tcl reads it before any parasitics, so the pick came from a clock without wire. The SDC is read again on the extracted clock, and again after the balance below, each time followed by the parasitics, which a later read of the SDC leaves stale for the loads it sets. On array-final-5 the atom-load port register u_atom_store/load_valid was clocked 71 ps before sign-off's reference at SS, missed setup by 56.1 ps, and carried six hold buffers that this stage's repair had put in (run signoff_array_6).
# The extraction is read ahead of the SDC as well: after placement estimates, which every stage makes before its repair, the SDC picked its reference on estimated clock wires. The touch-up stage of the eighth pass read setup +10.0 ps at scan_in[0] into g_tile[0] that way (reference clocked at 583.7 ps), and sign-off -0.5 ps (signoff_array_9); read with the extraction first, the same database gave -0.48 ps, as sign-off does.
# The SDC sources the sign-off's procedures, which must be read at the global level.
proc constrain {} {
  uplevel #0 {
    foreach corner $corners {
      read_spef -corner $corner $::env(SPEF)
    }
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    # The test ports as load.tcl sets them
    foreach port [get_ports {scan_en test_mode}] {
      unset_case_analysis $port
    }
    set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
    set_input_delay {*}[at_mean_arrival clk] -max $scan_port_budget $test_inputs
    set_input_delay {*}[at_mean_arrival clk] -min 0 $test_inputs
    set_output_delay {*}[at_mean_arrival clk] -max $scan_port_budget [get_ports scan_out[*]]
    set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out[*]]
    set_false_path -setup -from [get_ports {scan_en test_mode}]
    source flow/nbe_array/constraints.tcl
    foreach corner $corners {
      read_spef -corner $corner $::env(SPEF)
    }
  }
}

proc report_corners {stage} {
  foreach corner {slow fast} {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    }
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $stage $corner {*}$figures]
  }
}
# The pins and ports that report_check_types lists over the slew limit, by name; a violation line that is not understood stops the stage.
proc slew_violator_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      error "slew report: line not understood: $line"
    }
    lappend pins $pin_name
  }
  if {[llength $pins] != [regexp -all {\(VIOLATED\)} $text]} {
    error "slew report: [llength $pins] pins read of [regexp -all {\(VIOLATED\)} $text] violations"
  }
  return $pins
}

proc slew_violations {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  return [regexp -all {\(VIOLATED\)} $text]
}

# CLOCK NET SLEW
# A clock net whose load pins see more than clock_slew (ps, slow corner) has its driver moved to the centre of its loads when it stands more than clock_reach (um) from them, or sized up when it does not. Nets that drive tiles or SRAMs are left to the balance. An added buffer would have mended slew too, but it makes its leaf later: on array-final-5 the five port registers of such a leaf stood 53.5 ps after the mean clock arrival (limit 47.05 ps, run signoff_array_6), and the balance had no delay to take out ahead of them. The check runs again after the balance, whose delay chains change the nets above the leaves: the configuration clock's leaf buffers saw up to 172.6 ps at FF (signoff_array_6).
# Sign-off limits clock-pin slew to 60 ps at TT. A clock leaf's slew is mostly its wire's, which the corners share (on array-eco-6's re-routed top a column 0 launch leaf read 74.5 ps at TT and 76.2 ps at SS), so the threshold at SS sits 5 ps under that limit.
set clock_slew 55.0
set clock_reach 20.0
set clock_mended [dict create]
# Each clock net's slew is read at its load pins from the timer (slow corner, the worse edge). The procedure first asked the timer for the violators of a clock-path limit (set_max_transition -clock_path 75): the report kept the design's 150 ps for every pin, so it never named a clock net, on array-eco-6 and array-trim-4 alike, while array-final-7 had a leaf of u_bcast's column 0 launch registers at 139.6 ps at TT against sign-off's 60 ps (signoff_array_pre_7), and the ECO stage's re-routed top had leaves at up to 117.6 ps at TT.
proc clock_net_slews {} {
  global block clock_slew
  set worst [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    # Only leaves count: nets with register or clock-gate clock pins among their loads, which sign-off's limit is on. A repeater of the trunk or a line (one load, a buffer) moved to its load would only hand its wire to the net ahead of it: on a first trial of this stage two such repeaters on the west line, 118 and 153 um from their loads, were moved.
    set loads [input_loads $net]
    if {![llength [lmap iterm $loads {expr {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] || [[[$iterm getInst] getMaster] isBlock] ? [continue] : 1}}]]} continue
    foreach iterm $loads {
      # The database keeps the escapes of the timer's names, so its name finds the pin.
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        error "clock slew: the timer has no pin $name"
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $clock_slew && (![dict exists $worst $net] || [dict get $worst $net] < $slew)} {
        dict set worst $net $slew
      }
    }
  }
  return $worst
}
proc mend_clock_slew {stage} {
  global block clock_slew clock_reach clock_mended
  set worst [dict create]
  dict for {net slew} [clock_net_slews] {
    # A net changed in an earlier call keeps its old wire until the re-route, so it is not judged again.
    if {![dict exists $clock_mended $net]} {
      dict set worst $net $slew
    }
  }
  set moved 0
  set sized 0
  dict for {net slew} $worst {
    dict set clock_mended $net 1
    set loads [input_loads $net]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    # The trunk's buffers stand where the clock tree stage put them.
    if {[regexp {^clock_(root|trunk|centre|line|tile|spine|lead)} [$driver getName]]} continue
    if {[llength [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]}}]] > 0} continue
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $loads {pin_x $iterm}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $loads {pin_y $iterm}]] / [llength $loads]}]
    set output [$driver findITerm Y]
    set reach [ord::dbu_to_microns [expr {abs([pin_x $output] - $x) + abs([pin_y $output] - $y)}]]
    if {$reach > $clock_reach} {
      $driver setLocation [expr {int($x)}] [expr {int($y)}]
      incr moved
      puts [format "%s: clock net %s, %.1f ps of slew, driver %.1f um from its %d loads; driver moved to their centre" $stage [$net getName] $slew $reach [llength $loads]]
    } elseif {[[$driver getMaster] getName] ne "BUFx16f_ASAP7_75t_L"} {
      $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
      incr sized
      puts [format "%s: clock net %s, %.1f ps of slew, driver %.1f um from its %d loads; driver sized up" $stage [$net getName] $slew $reach [llength $loads]]
    } else {
      puts [format "%s: clock net %s, %.1f ps of slew, driver %.1f um from its %d loads, already the largest; left" $stage [$net getName] $slew $reach [llength $loads]]
    }
  }
  puts "$stage: [dict size $worst] clock nets over $clock_slew ps, $moved drivers moved, $sized sized up"
  detailed_placement
}

# HOLD BUFFERS ON SETUP MISSES
# The hold buffers on paths that miss setup are taken out; the hold repair that follows puts back what the clock needs.
proc setup_hold_buffers {} {
  set hold_buffers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[regexp {^((.*/)?hold[0-9]+)/Y$} [get_full_name $pin] -> inst]} {
        lappend hold_buffers $inst
      }
    }
  }
  return [lsort -unique $hold_buffers]
}
proc remove_setup_hold_buffers {} {
  set hold_buffers [setup_hold_buffers]
  puts "hold buffers on paths that miss setup: [llength $hold_buffers]"
  # remove_buffers with no argument would take out every buffer, the clock tree too.
  if {[llength $hold_buffers] > 0} {
    remove_buffers {*}$hold_buffers
  }
}

# SURPLUS HOLD BUFFERS
# The clock tree stage puts in hold buffers against placement estimates of the clock, and the global route stage's balance
# moves the lines after that, so many chains keep more delay than hold needs. At the fifteenth pass's global route the
# atom-load bits that missed setup by up to 71.7 ps each had nine hold buffers and 65 to 89 ps of hold slack, and on the
# fourteenth pass's re-routed top load_word[106] missed setup by 30.4 ps behind ten of them with 75.9 ps of hold at FF (sta
# sessions on array-groute-24 and array-eco-14). On every path within setup_window of a setup miss, the hold buffers that
# serve that path alone are taken out one by one while its endpoint keeps hold_margin at each corner. A buffer costs its
# endpoint the arrival from the driver ahead of it to its own output on the endpoint's worst hold path, which also counts
# the wire into it.
proc surplus_hold_buffers {setup_window hold_margin} {
  set chains [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_window] {
    set buffers {}
    foreach point [get_property $path points] {
      if {[regexp {^((.*/)?hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> inst]} {
        lappend buffers $inst
      }
    }
    if {[llength $buffers] > 0} {
      dict set chains [get_full_name [get_property $path endpoint]] $buffers
    }
  }
  set uses [dict create]
  dict for {endpoint buffers} $chains {
    foreach inst $buffers {
      dict incr uses $inst
    }
  }

  set surplus {}
  set gain 0.0
  dict for {endpoint buffers} $chains {
    set budget [dict create]
    set cost [dict create]
    foreach corner {slow fast} {
      set hold_path [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -scenes $corner -group_path_count 1] 0]
      if {$hold_path eq ""} {
        error "surplus hold buffers: no hold path to $endpoint at the $corner corner"
      }
      dict set budget $corner [expr {[get_property $hold_path slack] - $hold_margin}]
      set points [get_property $hold_path points]
      for {set index 0} {$index < [llength $points]} {incr index} {
        set point [lindex $points $index]
        if {[regexp {^((.*/)?hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> inst]} {
          set ahead [lindex $points [expr {max(0, $index - 2)}]]
          dict set cost $corner $inst [expr {[get_property $point arrival] - [get_property $ahead arrival]}]
        }
      }
    }
    foreach inst $buffers {
      if {[dict get $uses $inst] != 1 || ![dict exists $cost slow $inst] || ![dict exists $cost fast $inst]} continue
      if {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $inst/Y]] -filter "direction == input"]] != 1} continue
      if {[dict get $cost slow $inst] <= [dict get $budget slow] && [dict get $cost fast $inst] <= [dict get $budget fast]} {
        foreach corner {slow fast} {
          dict set budget $corner [expr {[dict get $budget $corner] - [dict get $cost $corner $inst]}]
        }
        set gain [expr {$gain + [dict get $cost slow $inst]}]
        lappend surplus $inst
      }
    }
  }
  puts [format "surplus hold buffers: %d on %d paths within %.0f ps of a setup miss, %.1f ps of slow hold delay in all" \
    [llength $surplus] [dict size $chains] $setup_window $gain]
  return $surplus
}

proc remove_surplus_hold_buffers {setup_window hold_margin} {
  set surplus [surplus_hold_buffers $setup_window $hold_margin]
  if {[llength $surplus] > 0} {
    remove_buffers {*}$surplus
  }
}

# PROCEDURES OF THE REPAIR ROUNDS
# Each cell's master and place, to tell later which cells a round added, resized or moved.
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

# The resizer reports every change to the global router, which must be running before its first change of a net. remove_buffers must come before it: run under the incremental router, it stopped with GRT-0703 (no routing segment at a pin) on the routing of the removed buffers' nets (first run of the eighth pass's trim).
proc start_incremental_route {} {
  global min_layer max_layer
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M5 0.15
  set_global_routing_layer_adjustment M6-M7 0.05
  global_route -start_incremental
}

# Slew first, only where the extracted wires miss the limit (over all nets under the incremental router the electrical repair had not finished a pass in 18 minutes, array-groute-2), then setup.
proc repair_slew_setup {slew_misses slew_margin setup_margin} {
  if {$slew_misses > 0} {
    repair_design -slew_margin $slew_margin
  }
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffer_removal
}

# Cells that stood before the round (snapshot) keep their place while the new and resized ones are legalized, so that their wires stay. Returns how many were kept.
proc legalize_new_cells {snapshot} {
  set locked 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $snapshot [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect
  return $locked
}

# CLOCK WIRES THROUGH THE RE-ROUTES
# The whole re-route after a repair round keeps the wires of every clock net that the round left as it was (array_eco_route.tcl with KEEP_CLOCK_WIRES). Routed again, the clock wires that the seventh pass's trim had balanced on moved g_tile[3]'s clock pin from 350.3 to 373.5 ps (its net from 42.3 to 50.7 fF, slew at the pin from 97.9 to 165.6 ps) and the latest tile flop from 588.7 to 605.1 ps (array-final-7); kept, the eighth pass's trim held its tiles within 8 ps of what it had balanced on (array-final-8).
proc clock_net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
}
# The pins of each routed clock net, before the round's edits.
proc clock_wire_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      dict set snapshot [$net getName] [clock_net_pins $net]
    }
  }
  return $snapshot
}
# A clock net loses its wire when its pins, or the place or cell of an instance on it, changed since the snapshots (placement_snapshot, clock_wire_snapshot); the re-route then routes it whole.
proc remove_changed_clock_wires {placement clock_pins stage} {
  set block [ord::get_db_block]
  set stale 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $clock_pins $name] || [dict get $clock_pins $name] ne [clock_net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $placement [$inst getName]] || [dict get $placement [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        set changed 1
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr stale
    } else {
      incr kept
    }
  }
  puts "$stage: wires of $stale changed clock nets removed, $kept clock nets keep theirs"
}

# ROUTING MARKERS
# The detailed router ends after its last iteration with what it could not mend and leaves it in the database, so a stage
# that hands its database to the final stage reads the router's marker report first: on the thirteenth pass the touch-up
# ended with 231 markers (171 shorts, 40 end-of-line keep-outs, 11 metal spacing, 5 end-of-line spacing, 2 cut spacing,
# 2 cut shorts; array-touch-5) and the final stage took them
# on. Returns the count of each marker type; a line that is neither a marker's first line nor one of its detail lines stops
# the stage, and so does a missing report.
proc route_markers {report} {
  if {![file readable $report]} {
    error "marker report $report can't be read"
  }
  set counts [dict create]
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      dict incr counts [string trim $type]
    } elseif {[string trim $line] ne "" && ![regexp {^\t(srcs:|bbox = )} $line]} {
      error "$report: line not understood: $line"
    }
  }
  return $counts
}

# Stops the stage when the report lists any marker.
proc require_no_markers {stage report} {
  set counts [route_markers $report]
  if {[dict size $counts] > 0} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    error "$stage: $total routing markers remain ([join [lmap {type count} $counts {set _ "$count $type"}] {, }]; $report)"
  }
  puts "$stage: no routing markers ($report)"
}
