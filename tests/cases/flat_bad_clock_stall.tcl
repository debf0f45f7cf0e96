# Each damage below must fail one item of the flat timing check.
set array_tiles [get_cells -filter "ref_name == nbe_tile" *]

# net_pins NET ROLE: the leaf pins of the net that are drivers or loads, at every level of the hierarchy.
proc net_pins {net role} {
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_$role]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# The clock wire into the first tile gets 400 ps, so its flops arrive late and the skew over all tiles grows.
set first_tile [lindex $array_tiles 0]
set clock_net [[get_pins -of_objects $first_tile -filter "name == clk"] net]
set clock_driver [lindex [net_pins $clock_net driver] 0]
foreach load [net_pins $clock_net load] {
  if {[string first "[get_full_name $first_tile]/" [get_full_name $load]] == 0} {
    set_assigned_delay -net -from $clock_driver -to $load 400
  }
}

# The stall register's output wire gets 1,000 ps, more than a period.
set stall_register [get_fanin -to [get_pins -of_objects $array_tiles -filter "name == stall"] -flat -startpoints_only -only_cells]
foreach output [get_pins -of_objects $stall_register -filter "direction == output"] {
  set net [$output net]
  if {$net ne "NULL"} {
    foreach load [net_pins $net load] {
      set_assigned_delay -net -from $output -to $load 1000
    }
  }
}
