set ::clock_tree_built 1
source scripts/load.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_propagated_clock [all_clocks]
source scripts/array_clock.tcl
source scripts/array_eco_common.tcl
source scripts/route_guides.tcl

# TOUCH-UP OF THE ROUTED TOP
# The ECO stage (array_eco.tcl), and the trim (array_trim.tcl) where the flow runs it, repair the top on estimates and then route it again whole, so their last figures are those of wires that they did not time. On the eighth pass its repair estimated setup -16.9 ps (scan_in[0] into g_tile[0], which no cell change mends) and hold +7.0 ps at SS, +5.0 ps at FF; the routed, extracted trim read setup -12.6 ps at SS on four endpoints (u_force_out/drain_force[5] from g_tile[0]), hold -4.6 ps at FF on two broadcast scan links and 37 pins over the slew limit at SS (final stage on 10_trim, array-final-8). This stage mends those last misses on the routed database with small margins and routes only the nets of the cells that it adds, moves or resizes; every other wire, the clock's included, stays as extracted. Routed so, the trim's 2,085 changed nets of the seventh pass kept 720 markers in the spine (array-trim-3): the few changes here are meant to stay far under that.
constrain
report_corners "routed"
set slew_misses [slew_violations]
puts "routed: $slew_misses pins over the slew limit"
# The pins over the limit, less the 10% margin of the repair below, on the extracted wires, each with the cell that drives it, for the second look below. The margin counts here too: on the eleventh pass place61851/A was under the limit on the trim's extraction, so the touch-up left it, and sign-off's own extraction read 151.8 ps (signoff_array_12). The limit is the SDC's design-wide set_max_transition, read from the SDC file, and is set back once the list is made.
set sdc_file [open $::env(SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {\nset_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc_text -> slew_limit]} {
  error "$::env(SDC) sets no design-wide set_max_transition"
}
set_max_transition [expr {0.9 * $slew_limit}] [current_design]
set routed_slew_pins [dict create]
foreach pin_name [slew_violator_pins] {
  if {[get_pins -quiet $pin_name] eq ""} continue
  set driver [net_driver [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]]
  if {$driver ne ""} {
    dict set routed_slew_pins $pin_name [$driver getName]
  }
}
set_max_transition $slew_limit [current_design]
puts [format "routed: %d pins over %.0f ps, 90%% of the limit, noted with their drivers" [dict size $routed_slew_pins] [expr {0.9 * $slew_limit}]]

set before [placement_snapshot]

# TILE TAPS ON THE RE-ROUTED WIRES
# Flat timing of array-final-14 had every flop of g_tile[1] about 41 ps after those of g_tile[0] (skew 103.1 ps at SS against 100 ps),
# and the top's own timing of that database had the same tile's clock pin 43.6 ps after g_tile[0]'s (377.0 against 333.4 ps at SS;
# flat minus top at each tile's latest flop was 213.3 to 216.2 ps, all twelve within 3 ps). The cause is the ECO stage's balance:
# g_tile[1]'s tap hung straight on the west line's net, with 116 um of M7 from the line repeater north of the SRAM row, and the first
# delay buffer put ahead of the tap took the tap's place as a load of that routed net, which the read extraction does not have. The
# balance then timed the buffer without that wire (19.1 ps of wire delay and 69.6 ps of slew at its input in flat timing): the tap read
# 309.9 ps after one buffer against 314.5 ps before it (array-eco-15), so two more went in, and on array-final-14 the tap stood
# 37.2 ps after the mean of the tile clock pins. Here, on the re-routed top, every tap's input is routed and extracted, and a buffer
# put ahead of a tap takes a load of a short net between the tap and its last buffer. Each tile tap is brought to the mean of the
# tile clock pins: a late one loses delay buffers from straight ahead of it and an early one gets more, so that the skew between tiles is taken out where it stands, not padded up to the latest. The mean is raised
# to the earliest arrival that the latest tap can reach by losing its buffers, so that a late tap without buffers is followed.
set tile_step 18.0
set tap_pins {}
for {set round 0} {$round < 3} {incr round} {
  set tile_means [tap_means [clock_arrivals extracted] tile]
  set mean [expr {[tcl::mathop::+ {*}[dict values $tile_means]] / [dict size $tile_means]}]
  set target $mean
  dict for {name arrival} $tile_means {
    set removable 0
    set pin [[$block findInst $name] findITerm A]
    set net [$pin getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {_(pad|delay)_[a-z]*\d+_\d+$} [$driver getName]] || [llength [input_loads $net]] != 1} break
      incr removable
      set net [[$driver findITerm A] getNet]
    }
    set target [expr {max($target, $arrival - $tile_step * $removable)}]
  }
  set moves 0
  dict for {name arrival} $tile_means {
    set offset [expr {$target - $arrival}]
    set count [steps $offset $tile_step]
    set pin [[$block findInst $name] findITerm A]
    set change 0
    if {$count > 0 && $offset > 0} {
      delay_pin $pin $count ${name}_pad_touch$round
      set change $count
    } elseif {$count > 0} {
      set change -[undelay_pin $pin $count]
      if {$change != 0} {
        lappend tap_pins [list $name A] [list [[net_driver [$pin getNet]] getName] Y]
      }
    }
    if {$change != 0} {
      incr moves
    }
    puts [format "tile taps round %d: %-24s %6.1f ps, target %6.1f ps (mean %6.1f ps), %+d delay buffers" $round $name $arrival $target $mean $change]
  }
  if {$moves == 0} break
}
report_taps extracted "after tile taps"

# ESTIMATES UNDER THE EXTRACTION
# The taps' changes are edits of the database, which the estimator does not follow: estimates made before them stopped the resizer's
# first command below with EST-0104 (first run of this step). They are made here, and the extraction and the SDC read over them, so
# that a net which the steps below change is estimated again from its new pins while every other net keeps its extraction.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
constrain
report_corners "after tile taps"

# Surplus hold buffers and then hold buffers on setup misses, as in the ECO stages. The pins on either side of each are noted first: once a buffer is gone, the net that joins them keeps a wire that does not reach them all, and loses it below.
proc neighbour_pins {names} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "touch-up: hold buffer $name is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend pins [list [[$other getInst] getName] [[$other getMTerm] getName]]
        }
      }
    }
  }
  return $pins
}
set surplus [surplus_hold_buffers 30 10]
set joined_pins [neighbour_pins $surplus]
# The nets on either side of the delay buffers that the tile taps lost keep wires that do not reach their new pins.
lappend joined_pins {*}$tap_pins
if {[llength $surplus] > 0} {
  remove_buffers {*}$surplus
}
set hold_buffers [setup_hold_buffers]
lappend joined_pins {*}[neighbour_pins $hold_buffers]
puts "hold buffers on paths that miss setup: [llength $hold_buffers]"
if {[llength $hold_buffers] > 0} {
  remove_buffers {*}$hold_buffers
}
report_corners "after hold buffers out"

start_incremental_route

# CLOCK GATES BEHIND PORTS
# A clock gate stands at the top of its branch, about 260 ps ahead of the registers that it gates, so an enable that comes
# from a port has that much less time than the registers behind it. On array-eco-repair-15 the output register's two gates,
# enabled from fo_ready, missed setup by 10.7 ps and the resizer could not mend them (RSZ-0062); their branches reach their
# registers through chains of seven delay buffers below the gate's first buffer. Such a gate gets delay buffers ahead of its
# clock pin, and as many are taken off the head of every chain below it, so that its registers keep their clock arrival.
# Every gate within gate_margin of a miss is moved: on array-final-14 the ID input's gate, which had passed on the
# touch-up's input, missed setup by 2.9 ps after the touch-up's own route.
proc shift_gate_delay {gate count name} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set first_loads [input_loads [[$inst findITerm GCLK] getNet]]
  if {[llength $first_loads] != 1} {
    return {}
  }
  set first [[lindex $first_loads 0] getInst]
  set branch [[$first findITerm Y] getNet]
  set heads [lmap iterm [input_loads $branch] {$iterm getInst}]
  foreach head $heads {
    set buffer $head
    for {set index 0} {$index <= $count} {incr index} {
      set loads [input_loads [[$buffer findITerm Y] getNet]]
      if {![regexp {_delay_[a-z]*\d+_\d+$} [$buffer getName]] || [llength $loads] != 1} {
        return {}
      }
      set buffer [[lindex $loads 0] getInst]
    }
  }
  foreach head $heads {
    for {set index 0} {$index < $count} {incr index} {
      set output [[$head findITerm Y] getNet]
      set next [lindex [input_loads $output] 0]
      [$head findITerm A] disconnect
      [$head findITerm Y] disconnect
      odb::dbInst_destroy $head
      odb::dbNet_destroy $output
      $next connect $branch
      set head [$next getInst]
    }
  }
  delay_pin [$inst findITerm CLK] $count $name
  return [list [$first getName] Y]
}

set shifted 0
set gate_margin 15.0
set gate_misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $gate_margin] {
  if {![regexp {^(.+)/ENA$} [get_full_name [get_property $path endpoint]] -> gate]} continue
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $gate]]
  }
  if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_misses [$inst getName] [get_property $path slack]
  }
}
foreach {gate slack} $gate_misses {
  set count [expr {int(ceil(($gate_margin - $slack) / 15.0))}]
  set pin [shift_gate_delay $gate $count gate_shift_$shifted]
  if {$pin eq ""} {
    puts [format "clock gate %s: setup %.1f ps, its branch has no delay chains to take %d buffers from; left" $gate $slack $count]
    continue
  }
  lappend joined_pins $pin
  incr shifted
  puts [format "clock gate %s: setup %.1f ps, %d delay buffers moved from below the gate to ahead of its clock pin" $gate $slack $count]
}
report_corners "after clock gates shifted"

# Margins are small here, since only the changed nets are routed again: 10% on slew, 5 ps on setup and on hold.
repair_slew_setup $slew_misses 10 5

# SLEW ON ROUTED CHANNEL NETS
# repair_design judges a net by its own placement estimate, which reads about half the extracted capacitance on nets routed on M2 and M3 along the channels of the west SRAM row (27 to 33 fF over 60 to 85 um), so 13 pins stayed over the limit at SS after its repair (194.7 ps worst, signoff_array_9). Each net with a pin still over the limit gets a buffer halfway out from its driver, and the buffer drives the loads of the net's far half.
set split_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
# A net that was over the limit on its extracted wire and that repair_design mended only by resizing its driver keeps its routed wire, while repair_design judged it on the placement estimate. On the tenth pass, u_bcast/place72081/A read 181.2 ps on the trim's extraction, passed repair_design after its driver place72082 was resized, and read 163.5 ps at sign-off (signoff_array_11), the top's one electrical miss; the estimate on that touched-up database reads 54.7 ps at the pin, a third of the extracted slew (sta session on array-touch-3 of the tenth pass). No margin on the estimate covers that, so every such pin whose net still has the driver that it had on the extracted wire is split as well.
set slow_pins [slew_violator_pins]
dict for {pin_name old_driver} $routed_slew_pins {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || $pin_name in $slow_pins} continue
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver ne "" && [$driver getName] eq $old_driver} {
    puts [format "routed slew miss %s: %.1f ps on the estimate after repair, still driven by %s" $pin_name \
      [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] $old_driver]
    lappend slow_pins $pin_name
  }
}
set slow_nets {}
foreach pin_name $slow_pins {
  if {[get_pins -quiet $pin_name] eq ""} {
    puts "slew miss at port $pin_name: left to repair_design"
    continue
  }
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  if {[$net getSigType] ne "CLOCK" && $net ni $slow_nets} {
    lappend slow_nets $net
  }
}
set split_count 0
foreach net $slow_nets {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [list $x $y]
    } else {
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq ""} continue
  lassign $driver driver_x driver_y
  set reach 0
  foreach load $loads {
    lassign $load iterm x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load iterm x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach / 2} {
      lappend far $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set buffer [odb::dbInst_create $block $split_buffer "slew_split_$split_count"]
  set far_net [odb::dbNet_create $block "slew_split_${split_count}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm connect $far_net
  }
  $buffer setLocation [expr {round(($driver_x + $sum_x / [llength $far]) / 2)}] [expr {round(($driver_y + $sum_y / [llength $far]) / 2)}]
  $buffer setPlacementStatus PLACED
  incr split_count
  puts "slew split of [$net getName] at [join [lmap value [$buffer getLocation] {ord::dbu_to_microns $value}]]: [llength $far] of [llength $loads] loads, [format %.1f [ord::dbu_to_microns $reach]] um from the driver"
}
puts "nets split for slew: $split_count; [slew_violations] pins over the slew limit after"
if {$split_count > 0} {
  repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal
}

repair_hold 5 5
report_corners "after repair"
puts "after repair: [slew_violations] pins over the slew limit"

# PIN ACCESS OF THE NEIGHBOURS
# The detailed router stopped on DRT-1231 at a pin of an unchanged scan flop in u_bcast's column 1 once a new or resized
# cell had been legalized against it: launch_data[48]/SI in the seventh pass's trim, launch_data[461]/SE in this stage on
# the thirteenth pass, where the retry below then routed far more than the nets it cleared (22,304 markers after its first
# pass, 231 at its end, array-touch-5). New cells and cells of another footprint are therefore legalized with one free site
# on each side, so that none of them stands against a pin of a cell that keeps its wires; the padding is taken off after.
# A swap to another threshold voltage of the same cell at the same place keeps its wiring; every other change loses the wires of its nets.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [footprint [lindex [dict get $before $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
    dpl::set_padding_inst $inst 1 1
    lappend padded $inst
  }
}
puts "touch-up: [llength $padded] new or resized cells legalized with one free site on each side"

# Cells that stood before keep their place while the new and resized ones are legalized.
set locked [legalize_new_cells $before]
foreach inst $padded {
  dpl::set_padding_inst $inst 0 0
}

set changed {}
set removed_cells [expr {[llength $surplus] + [llength $hold_buffers]}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [list [[$inst getMaster] getName] {*}[$inst getLocation]] master x y
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] old_master old_x old_y
  if {[footprint $master] ne [footprint $old_master] || $x != $old_x || $y != $old_y} {
    lappend changed $inst
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
}
foreach pin $joined_pins {
  lassign $pin inst_name mterm
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm $mterm] getNet]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "touch-up: $locked cells kept in place, $removed_cells removed, [llength $changed] new, changed or moved, [llength $nets] nets to route again"
report_corners "before routing"
set route_names [remake_unguided_nets touch-up $nets]
global_route -end_incremental -congestion_report_file $reports/10_touch_congestion.rpt
require_guides touch-up $route_names

# The detailed route runs in sessions of its own (array_touch_route.tcl). On the thirteenth pass its retry after DRT-1231 in
# this session routed far more than the nets it cleared, and the same retry on the fifteenth pass began as a whole re-route.
write_db $build/10_touch_unrouted.odb
