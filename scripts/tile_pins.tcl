source scripts/load.tcl
set block [ord::get_db_block]
suppress_message PPL 70
set tech [[ord::get_db] getTech]

# STRAP KEEPOUTS
# Pins stay clear of the M5 straps and of the via stacks that join them to the rails.
set keepouts {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend keepouts [list [expr {[ord::dbu_to_microns [$box xMin]] - $pin_strap_keepout}] [expr {[ord::dbu_to_microns [$box xMax]] + $pin_strap_keepout}]]
      }
    }
  }
}

# TRACK SLOTS
# Each pin layer offers every other track of the south edge outside the keepouts.
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
foreach layer $pin_layers {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set slots($layer) {}
  set index 0
  foreach x [$grid getGridX] {
    set x [ord::dbu_to_microns $x]
    if {[incr index] % 2} continue
    set blocked [expr {$x < 2 * $pin_strap_keepout || $x > $die_width - 2 * $pin_strap_keepout}]
    foreach range $keepouts {
      if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend slots($layer) $x
    }
  }
}

# PIN ORDER
# West to east the pins follow the data flow: test and reset, the broadcast in field order, then each bit of the pair force beside the same bit of the stationary force. The stall sits at the centre beside the clock, because it fans out to every clock gate.
proc bus {name} {
  set bits [get_ports $name\[*\]]
  return [lsort -command {apply {{a b} {
    regexp {\[(\d+)\]} [get_name $a] -> i
    regexp {\[(\d+)\]} [get_name $b] -> j
    expr {$i - $j}
  }}} $bits]
}
set order [concat [bus scan_in] [get_ports {scan_en rst_n bc_valid bc_swap bc_member bc_cfg bc_load}] [bus bc_data]]
set order [concat $order [get_ports {pf_valid sf_valid sf_ready}]]
foreach pf [bus pf_data] sf [bus sf_data] {
  lappend order $pf $sf
}
set order [concat $order [bus scan_out]]
set half [expr {[llength $order] / 2}]
set west [concat [lrange $order 0 [expr {$half - 1}]] [get_ports stall]]
set east [lrange $order $half end]
set placed [concat $west $east]
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {[llength $placed] + 1 != $signal_count} {
  error "pin order holds [llength $placed] ports and the clock, the tile has $signal_count"
}

# CLOCK AT THE CENTRE
set centre [expr {$die_width / 2}]
set clock_x [lindex $slots(M5) [lsearch -sorted -real -bisect $slots(M5) $centre]]
proc pin_width {layer} {
  return [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
}
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size [list [pin_width M5] $pin_length] -force_to_die_boundary

# SIGNAL PINS
# From the clock outwards, the free tracks of M3 and M5 are taken in turn to form a sequence of slots that alternates between the layers. Each half of the pins is spread evenly over the slots of its side.
proc alternate_slots {start stop} {
  upvar slots slots pin_layers pin_layers
  set direction [expr {$stop > $start ? 1 : -1}]
  set sequence {}
  set last $start
  while 1 {
    set layer [lindex $pin_layers [expr {[llength $sequence] % 2}]]
    set next ""
    foreach x [expr {$direction > 0 ? $slots($layer) : [lreverse $slots($layer)]}] {
      if {$direction * ($x - $last) > 0} {
        set next $x
        break
      }
    }
    if {$next eq "" || $direction * ($next - $stop) > 0} {
      return $sequence
    }
    lappend sequence [list $layer $next]
    set last $next
  }
}

proc place_side {ports sequence} {
  upvar pin_length pin_length
  set pairs [expr {[llength $sequence] / 2}]
  set needed [expr {([llength $ports] + 1) / 2}]
  if {$needed > $pairs} {
    error "[llength $ports] pins need $needed slot pairs, the side has $pairs"
  }
  set i 0
  foreach port $ports {
    set pair [expr {int(($i / 2) * double($pairs) / $needed)}]
    lassign [lindex $sequence [expr {2 * $pair + $i % 2}]] layer x
    place_pin -pin_name [get_name $port] -layer $layer -location [list $x 0] \
      -pin_size [list [pin_width $layer] $pin_length] -force_to_die_boundary
    incr i
  }
}

place_side [lreverse $west] [alternate_slots [expr {$clock_x - 0.1}] 0]
place_side $east [alternate_slots [expr {$clock_x + 0.1}] $die_width]

write_db $build/4_pins.odb
