# Procedures shared by the array's clock tree stage and its global route stage, which balances the tree again on routed estimates.

# LEAD REGISTERS
# The stall register drives every clock-gate enable at both levels within one cycle, and a tile's gates are clocked about 120 ps ahead of its flops. It is clocked this far ahead of the tiles' flops (ps, slow corner) from a tap of its own (see the clock tree stage): clocked with the spine's flops, it missed setup at the tiles' gates by 31.9 ps and at SRAM address pins by 46.4 ps, while its own input had 265.6 ps to spare (flat timing on array-route-2 and run signoff_array_3).
set ::register_lead 150
set ::lead_registers {u_ctrl/stall$_*}
proc lead_register {name} {
  foreach pattern $::lead_registers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A buffer placed at (x, y) that drives a new clock net from the given net.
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

proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# LONG LEAVES
# A clock net that drives register or clock-gate clock pins spread over more than max_span um (half perimeter) is split along its longer side into two halves, each behind a buffer of its own at its centre, until no such net is left. The configuration clock's tree had a leaf of 11 pins over 190 um, from the AXI registers at the south edge to the spine, which gave 249.8 ps of slew at TT against sign-off's 60 ps (run signoff_array_3).
proc split_long_leaves {max_span} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $max_span]
  set pending {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|ICG)} $master]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL"} {
        lappend pending [$net getName]
      }
    }
  }
  set pending [lsort -unique $pending]
  set split 0
  while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    set loads [input_loads $net]
    if {[llength $loads] < 2} continue
    set xs [lmap iterm $loads {pin_x $iterm}]
    set ys [lmap iterm $loads {pin_y $iterm}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $limit} continue
    set driver [net_driver $net]
    if {$driver eq ""} {
      puts "long leaves: $name spans [ord::dbu_to_microns [expr {$dx + $dy}]] um but has no driving cell, left as it is"
      continue
    }
    set keyed [lsort -integer -index 1 [lmap iterm $loads {list $iterm [expr {$dx >= $dy ? [pin_x $iterm] : [pin_y $iterm]}]}]]
    set half [expr {[llength $keyed] / 2}]
    set master [expr {[string match BUF* [[$driver getMaster] getName]] ? [[$driver getMaster] getName] : "BUFx12f_ASAP7_75t_L"}]
    foreach {part first last} [list a 0 [expr {$half - 1}] b $half end] {
      set group [lmap entry [lrange $keyed $first $last] {lindex $entry 0}]
      set x [expr {[tcl::mathop::+ {*}[lmap iterm $group {pin_x $iterm}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap iterm $group {pin_y $iterm}]] / [llength $group]}]
      set new_net [clock_buffer ${name}_split_$part $master $net $x $y]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $new_net
      }
      lappend pending [$new_net getName]
    }
    incr split
  }
  puts "long leaves: $split clock nets split at $max_span um"
  return $split
}

# DELAY CHAINS
# count delay buffers are put ahead of a clock pin, beside it.
proc delay_pin {iterm count name} {
  set box [[$iterm getInst] getBBox]
  set input [$iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    set input [clock_buffer ${name}_$index BUFx4f_ASAP7_75t_L $input [$box xMin] [$box yMin]]
  }
  $iterm disconnect
  $iterm connect $input
}

# A chain of count delay buffers, placed at the centre of the given sinks, is put between a net and those sinks only; the net's other loads keep it.
proc delay_sinks {net sinks count name} {
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $sinks {pin_x $iterm}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap iterm $sinks {pin_y $iterm}]] / [llength $sinks]}]
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set input [clock_buffer ${name}_$index BUFx4f_ASAP7_75t_L $input $x $y]
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
  }
}

# Up to count delay buffers that an earlier step put straight ahead of a clock pin are taken out again. Returns how many were.
proc undelay_pin {iterm count} {
  set removed 0
  while {$removed < $count} {
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {_(pad|delay)_[a-z]*\d+_\d+$} [$driver getName]] || [llength [input_loads $net]] != 1} {
      break
    }
    set input [[$driver findITerm A] getNet]
    $iterm disconnect
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $iterm connect $input
    incr removed
  }
  return $removed
}

# CLOCK SINKS
# The clock pins of the sequential cells and macros that a net reaches through buffers, inverters and clock gates.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# ARRIVALS
# Slow-corner arrivals at every register clock pin and tile clock pin, by instance name, from the parasitics of the given kind:
# placement or global_routing estimates, made here, or "extracted", read before from a SPEF and left as they are.
proc clock_arrivals {parasitics} {
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set arrivals [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] [get_property $pin arrival_max_rise]
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == nbe_tile" *] -filter "name == clk"] {
    dict set arrivals [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc sink_mean {arrivals sinks} {
  set sum 0.0
  set count 0
  foreach iterm $sinks {
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    if {[dict exists $arrivals $name]} {
      set sum [expr {$sum + [dict get $arrivals $name]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no timed clock pin among [llength $sinks] sinks"
  }
  return [expr {$sum / $count}]
}

# The tile's own clock tree path from its slow view, the mean of rise and fall.
proc tile_insertion {corner} {
  set lib [open build/nbe_tile/views/nbe_tile_$corner.lib]
  set text [read $lib]
  close $lib
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> rise fall]} {
    error "no clock tree path in the tile's $corner view"
  }
  return [expr {($rise + $fall) / 2}]
}

# Taps by kind: tile taps drive one tile clock pin each (named for the tile's bank, north or south of the spine), spine taps the trees of one column's registers, lead taps the lead registers. The trunk stage names them.
proc clock_taps {kind} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clock_${kind}_(west|east)_\\d+(_north|_south)?\$" [$inst getName]]} {
      lappend taps $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps]
}

# Mean arrival at each tap's sinks: the tile clock pins for a tile tap, the register clock pins for a spine tap.
proc tap_means {arrivals kind} {
  set means [dict create]
  foreach tap [clock_taps $kind] {
    dict set means [$tap getName] [sink_mean $arrivals [clock_sinks [[$tap findITerm Y] getNet]]]
  }
  return $means
}

# The tiles' flops: the mean arrival at the tile clock pins plus the tile's internal clock path.
proc tile_flop_mean {arrivals} {
  set sum 0.0
  set count 0
  foreach tap [clock_taps tile] {
    foreach iterm [clock_sinks [[$tap findITerm Y] getNet]] {
      set sum [expr {$sum + [dict get $arrivals [string map {\\ ""} [[$iterm getInst] getName]]]}]
      incr count
    }
  }
  return [expr {$sum / $count + [tile_insertion slow]}]
}

# LEAVES
# A leaf is a clock net that drives register clock pins. Each leaf is listed with its register pins and whether it also drives clock buffers, inverters or gates.
proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set sinks {}
    set inner 0
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        # The tree builder's dummy loads (clkload*) have no output net and count as neither.
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          incr inner
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks $inner]
    }
  }
  return $leaves
}

# The pin that a leaf's driver takes its clock on, where delay can go in front of that leaf alone.
proc leaf_input {net inner} {
  set driver [net_driver $net]
  if {$inner || $driver eq "" || [regexp {^clock_(tile|spine|root|trunk|centre|line)_} [$driver getName]]} {
    return ""
  }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    return [$driver findITerm CLK]
  }
  if {[string match BUF* $master]} {
    return [$driver findITerm A]
  }
  return ""
}

# The clock pin of the configuration clock's tree, at the end of the delay chain that the clock tree stage put behind the cfg_clk pin; delay goes in or comes out there.
proc config_root_pin {} {
  set net [[[ord::get_db_block] findBTerm cfg_clk] getNet]
  while {1} {
    set loads [input_loads $net]
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    if {![string match clock_config_delay_* [[$load getInst] getName]]} {
      return $load
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
}

# Delay buffers for an offset. An offset of half a buffer is left alone: taken up, it comes back with the other sign, and the lead tap of trial array-cts-15 went back and forth by 9 ps for seven rounds, which kept the leaves from their turn.
proc steps {offset step} {
  return [expr {int(floor(abs($offset) / $step + 0.4))}]
}

# BALANCE
# Tile taps are padded until every tile clock pin is within tolerance of the latest. Each spine tap, and the root of the configuration clock's tree, is padded or loses padding until its latest leaf meets the tiles' flops within tolerance, and each lead tap until its latest leaf stands the register lead ahead of them; once no tap moves any more, the early leaves are padded to the tiles' flops too, with the taps left as they stand, since the tree builder balances neither gated against free branches nor one tree against another. Each round measures again before it changes anything.
# A tile tap later than tile_ceiling (ps) is not followed: the others are padded only to the latest tap below it, and the late ones are named. The global route stage sets the ceiling a margin above the clock tree stage's latest tile clock pin, since a tap that the router made late is a routing fault to mend, not a target: followed, one detoured line put every tile's flops 318 ps later (array-groute-7).
proc balance_taps {parasitics tolerance rounds stage leaves {tile_ceiling inf}} {
  set step 18.0
  set inserted 0
  set removed 0
  set leaf_count 0
  set leaf_phase 0
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [clock_arrivals $parasitics]
    set tiles [tap_means $arrivals tile]
    set followed [lmap mean [dict values $tiles] {expr {$mean <= $tile_ceiling ? $mean : [continue]}}]
    if {[llength $followed] == 0} {
      error [format "%s balance: every tile tap is later than the ceiling of %.1f ps" $stage $tile_ceiling]
    }
    set latest [tcl::mathfunc::max {*}$followed]
    dict for {tap mean} $tiles {
      if {$mean > $tile_ceiling} {
        puts [format "%s balance round %d: %s at %.1f ps is over the ceiling of %.1f ps and is not followed" $stage $round $tap $mean $tile_ceiling]
      }
    }
    set target [tile_flop_mean $arrivals]
    set moves 0
    set leaf_moves 0
    dict for {tap mean} $tiles {
      set count [expr {int(floor(($latest - $mean) / $step))}]
      if {$latest - $mean > $tolerance && $count > 0} {
        delay_pin [[$block findInst $tap] findITerm A] $count ${tap}_pad_${stage}$round
        incr inserted $count
        incr moves
      }
    }
    set roots [lmap tap [clock_taps spine] {list [$tap getName] [[$tap findITerm Y] getNet] [$tap findITerm A] 0}]
    foreach tap [clock_taps lead] {
      lappend roots [list [$tap getName] [[$tap findITerm Y] getNet] [$tap findITerm A] $::register_lead]
    }
    lappend roots [list cfg_clk [[$block findBTerm cfg_clk] getNet] [config_root_pin] 0]
    set earliest inf
    set latest_leaf -inf
    foreach root $roots {
      lassign $root name net pin lead
      set root_target [expr {$target - $lead}]
      set means {}
      foreach leaf [clock_leaves $net] {
        lassign $leaf leaf_net sinks inner
        if {[catch {sink_mean $arrivals $sinks} mean]} {
          # A leaf whose pins the timer does not list as register clock pins is left as it is, and named.
          if {$round == 0} {
            puts "balance: leaf [$leaf_net getName] has no timed register pin ([join [lmap iterm $sinks {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"}}] {, }])"
          }
          continue
        }
        lappend means [list $mean $leaf_net $inner $sinks]
      }
      if {[llength $means] == 0} {
        error "$name has no timed register leaf"
      }
      set leaf_means [lmap entry $means {lindex $entry 0}]
      set earliest [expr {min($earliest, [tcl::mathfunc::min {*}$leaf_means])}]
      set latest_leaf [expr {max($latest_leaf, [tcl::mathfunc::max {*}$leaf_means])}]
      set late [expr {$root_target - [tcl::mathfunc::max {*}$leaf_means]}]
      set count [steps $late $step]
      if {!$leaf_phase && $pin ne "" && abs($late) > $tolerance && $count > 0} {
        if {$late > 0} {
          delay_pin $pin $count ${name}_delay_${stage}$round
          incr inserted $count
          incr moves
          continue
        } elseif {[set taken [undelay_pin $pin $count]] > 0} {
          incr removed $taken
          incr moves
          continue
        }
      }
      foreach entry [expr {$leaves && $leaf_phase ? $means : {}}] {
        lassign $entry mean leaf_net inner sinks
        set early [expr {$root_target - $mean}]
        set count [steps $early $step]
        if {abs($early) <= $tolerance || $count == 0} continue
        set input [leaf_input $leaf_net $inner]
        if {$input eq ""} {
          # A leaf that also drives clock gates or buffers, or hangs straight on a tap, gets a chain for its registers alone.
          if {$early > 0} {
            delay_sinks $leaf_net $sinks $count clock_leaf_${leaf_count}_delay_${stage}$round
            incr leaf_count
            incr inserted $count
            incr leaf_moves
          }
          continue
        }
        if {$early > 0} {
          delay_pin $input $count clock_leaf_${leaf_count}_delay_${stage}$round
          incr leaf_count
          incr inserted $count
          incr leaf_moves
        } elseif {[set taken [undelay_pin $input $count]] > 0} {
          incr removed $taken
          incr leaf_moves
        }
      }
    }
    puts [format "%s balance round %d: tile clock pins %.1f to %.1f ps, tiles' flops %.1f ps, register leaves %.1f to %.1f ps (slow); %d taps and %d leaves changed" \
      $stage $round [tcl::mathfunc::min {*}[dict values $tiles]] $latest $target $earliest $latest_leaf $moves $leaf_moves]
    if {$moves + $leaf_moves == 0} {
      # Taps first, until none moves; then leaves, with the taps left as they stand, so that the two do not chase each other.
      if {!$leaves || $leaf_phase} break
      set leaf_phase 1
      continue
    }
    detailed_placement
  }
  puts "$stage balance: $inserted delay buffers inserted, $removed removed"
}

proc report_taps {parasitics stage} {
  set arrivals [clock_arrivals $parasitics]
  puts [format "%s: tiles' flops %.1f ps (slow)" $stage [tile_flop_mean $arrivals]]
  foreach kind {tile spine lead} {
    dict for {tap mean} [tap_means $arrivals $kind] {
      puts [format "  %-22s %7.1f ps" $tap $mean]
    }
  }
  # The edge at each tile clock pin, against which the tile's slow view was written (its log, views_slow.log).
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == nbe_tile" *] -filter "name == clk"] {
    puts [format "  %-22s %7.1f ps edge (slow)" [string map {\\ ""} [get_full_name $pin]] [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]]
  }
}

# HOLD REPAIR
# Scan links are repaired to a margin of their own. A link between two scan flops on one leaf has about 18 ps of hold slack at FF before any repair (the tile's placed links, ideal clock), so the margins of 15 to 20 ps that the other paths keep against routing put a buffer on nearly every link: on array-final-5, 13,944 of the top's 20,133 hold buffers stood ahead of SI pins, on 8,273 links.
proc repair_hold {margin scan_margin} {
  set scan_links [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
  set_false_path -hold -to $scan_links
  repair_hold_calls $margin
  puts "hold buffers after the repair of other paths: [hold_buffer_count]"
  unset_path_exceptions -hold -to $scan_links
  repair_hold_calls $scan_margin
  puts "hold buffers after the repair of scan links: [hold_buffer_count]"
}

proc hold_buffer_count {} {
  return [llength [lmap inst [[ord::get_db_block] getInsts] {expr {[regexp {(^|/)hold\d+$} [$inst getName]] ? 1 : [continue]}}]]
}

# The hold repair can stop early: in a trial on the placed top its first call ended after 2,679 buffers at -122.4 ps (RSZ-0064), on scan links from registers whose setup slack is small, and a second call on the saved database took both corners to +20 ps. It is called again while either corner still misses.
proc repair_hold_calls {margin} {
  repair_timing -hold -hold_margin $margin
  for {set call 2} {$call <= 3} {incr call} {
    set worst [tcl::mathfunc::min {*}[lmap corner {slow fast} {sta::time_sta_ui [sta::worst_slack_scene $corner min]}]]
    if {$worst >= 0} break
    puts [format "hold repair call %d at a margin of %.0f ps, worst hold %.1f ps" $call $margin $worst]
    repair_timing -hold -hold_margin $margin
  }
}
