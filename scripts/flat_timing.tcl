set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(REPORT_DIR)
file mkdir $reports
set failures 0

proc check {passed text} {
  global failures corner
  if {$passed} {
    puts "pass  $corner: $text"
  } else {
    puts "FAIL  $corner: $text"
    incr failures
  }
}

proc slack {value} {
  if {![string is double -strict $value]} {
    return none
  }
  return [format %.1f $value]
}

proc picoseconds {value} {
  if {![string is double -strict $value]} {
    return "not found"
  }
  return [format "%.1f ps" $value]
}

# The first few items of a list, for a report line.
proc listed {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " [join [lrange $items 0 2] {, }]"
}

# A group with no path to judge fails.
proc met {worst} {
  return [expr {[string is double -strict $worst] && $worst >= 0}]
}

foreach name {TILE_NETLIST TILE_SPEF ARRAY_NETLIST ARRAY_SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "$name: $::env($name) can't be read"
  }
}
puts "flat timing $corner: scripts/flat_timing.tcl on $::env(ARRAY_NETLIST) with every tile as $::env(TILE_NETLIST)"

# LIBRARIES
# Every tile is timed from its own gate-level netlist, so the tile's Liberty view is not read.
# The kit's files repeat warning 1212 on timing groups of output pins, which does not affect timing.
suppress_msg 1212
define_corners $corner
set_cmd_units -time ps
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${process}_nldm] $group]
  }
}
foreach ram {fakeram7_256x256 fakeram7_64x256 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$ram.lib
}

# NETLISTS
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ARRAY_NETLIST)
sta::redirect_string_begin
link_design nbe_array
set link_messages [sta::redirect_string_end]

# Fillers, decaps and taps have no Liberty cell and are left as black boxes. Anything else that links to nothing is a fault.
set unlinked {}
foreach line [split $link_messages \n] {
  if {$line eq ""} continue
  if {![regexp {^Warning 198: .* module (\S+) not found} $line -> module]} {
    lappend unlinked $line
  } elseif {![regexp {^(FILLER|DECAP|TAPCELL)} $module]} {
    lappend unlinked $module
  }
}
check [expr {[llength $unlinked] == 0}] "every cell links to Liberty or to the tile's netlist ([llength $unlinked] unlinked[listed $unlinked])"

# TILES
# Tiles are found by their reference and ordered by the index in their names.
set tiles [dict create]
set tile_cells [dict create]
foreach cell [get_cells -filter "ref_name == nbe_tile" *] {
  set name [get_full_name $cell]
  set index [expr {[regexp {^g_tile\[(\d+)\]\.u_tile$} $name -> number] ? $number : $name}]
  dict set tiles $index $name
  dict set tile_cells $index $cell
}
set tiles [lsort -stride 2 -index 0 -dictionary $tiles]
set tile_count [dict size $tiles]
set numbers {}
for {set index 0} {$index < $tile_count} {incr index} {
  lappend numbers $index
}
check [expr {$tile_count >= 2 && $tile_count % 2 == 0 && [dict keys $tiles] eq $numbers}] \
  "$tile_count tiles, numbered 0 to [expr {$tile_count - 1}] ([lindex [dict values $tiles] 0] to [lindex [dict values $tiles] end])"

set tile_index [dict create]
dict for {index name} $tiles {
  dict set tile_index $name $index
}
proc tile_of {name} {
  global tile_index
  set first [lindex [split $name /] 0]
  if {[dict exists $tile_index $first]} {
    return [dict get $tile_index $first]
  }
  return ""
}

# CONSTRAINTS
# The top's port budgets count from the mean clock arrival of the top's own registers, the tiles and SRAMs being blocks there,
# as in the top's sign-off. In this netlist the tiles' flops are registers too and would set a later mean, so the SDC is read as
# the top's session of this corner resolved it (tests/flat/flat.mk, "Port budgets"): every port delay names its reference
# register, and that register must be one of the top's.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
foreach line [split [string trimright $sdc_messages] \n] {
  puts $line
}
check [expr {![regexp {Warning[^\n]* not found} $sdc_messages]}] "every object named in $::env(SDC) exists"
set_propagated_clock [all_clocks]

set sdc_file [open $::env(SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set port_delays 0
set references {}
set tile_references {}
set unknown_references {}
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_(input|output)_delay\s} $line]} continue
  incr port_delays
  if {![regexp {\s-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} continue
  if {[lsearch -exact $references $reference] < 0} {
    lappend references $reference
    if {[tile_of $reference] ne ""} {
      lappend tile_references $reference
    } elseif {[sta::find_pin $reference] eq "NULL"} {
      lappend unknown_references $reference
    }
  }
}
set referenced [regexp -all -line {^\s*set_(?:input|output)_delay\s.*\s-reference_pin \[get_pins \{[^\}]+\}\]} $sdc_text]
check [expr {$port_delays > 0 && $referenced == $port_delays && [llength $references] > 0
  && [llength $tile_references] == 0 && [llength $unknown_references] == 0}] \
  "port delays count from the top's registers ($referenced of $port_delays port delays name a reference register; [llength $references] registers[listed $references], [llength $tile_references] inside a tile, [llength $unknown_references] not found)"

# The clock arrivals below are measured as sign-off's SDC helper measures them for port budgets.
source /opt/signoff/sdc.tcl

# PARASITICS
# The top's SPEF is read first. A tile's SPEF adds the inside part of each port net to the top's network of that net, and a later read of the top would replace it.
sta::redirect_string_begin
read_spef $::env(ARRAY_SPEF)
dict for {index name} $tiles {
  read_spef -path $name $::env(TILE_SPEF)
}
set spef_messages [sta::redirect_string_end]
set spef_warnings [regexp -all -line {^Warning} $spef_messages]
foreach line [lrange [split [string trimright $spef_messages] \n] 0 9] {
  puts $line
}

# A driver without a load (the tree's dummy loads, unused SRAM read bits, unused inputs) has no wire to extract and is allowed. Any other driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set kind ""
set counts {}
set missing {}
set dangling 0
set unparsed {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind ne ""} {
    set pin [sta::find_pin $name]
    set loads -1
    if {$pin ne "NULL"} {
      set net [$pin net]
      if {$net eq "NULL" && [$pin is_top_level_port]} {
        set net [[$pin term] net]
      }
      set loads 0
      if {$net ne "NULL"} {
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} {
          if {[[$connected next] is_load]} {
            incr loads
          }
        }
        $connected finish
      }
    }
    if {$kind eq "unannotated" && $loads == 0} {
      incr dangling
    } else {
      lappend missing $name
    }
  } elseif {[string trim $line] ne ""} {
    lappend unparsed $line
  }
}
check [expr {[dict exists $counts unannotated] && [dict exists $counts "partially unannotated"]
  && [llength $missing] == 0 && [llength $unparsed] == 0 && $spef_warnings == 0}] \
  "every loaded net is annotated ([llength $missing] drivers with loads not or partly annotated[listed $missing], $dangling drivers without loads, $spef_warnings SPEF warnings, [llength $unparsed] unread lines)"

# A test case may damage the design here, before anything is measured.
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# STALL
# The stall register is the one register behind the stall pins of the tiles. Its paths are timed to every clock-gate enable inside the tiles that it reaches.
set stall_pins [get_pins -quiet -of_objects [dict values $tile_cells] -filter "name == stall"]
set stall_registers {}
if {[llength $stall_pins]} {
  set stall_registers [get_fanin -to $stall_pins -flat -startpoints_only -only_cells]
}
set stall_name [join [lmap cell $stall_registers {get_full_name $cell}] ", "]
check [expr {[llength $stall_pins] == $tile_count && [llength $stall_registers] == 1}] \
  "one register drives the stall pins of the tiles ($stall_name, [llength $stall_pins] pins)"

set enables {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx*" *] -filter "name == ENA"] {
  if {[tile_of [get_full_name $pin]] ne ""} {
    lappend enables $pin
  }
}
set stall_slack [dict create]
foreach side {max min} {
  set reached 0
  if {[llength $stall_registers] && [llength $enables]} {
    foreach path [find_timing_paths -from $stall_registers -to $enables -path_delay $side -endpoint_path_count 1 -group_path_count [llength $enables]] {
      set index [tile_of [get_full_name [get_property $path endpoint]]]
      set value [get_property $path slack]
      if {![dict exists $stall_slack $side $index] || $value < [dict get $stall_slack $side $index]} {
        dict set stall_slack $side $index $value
      }
      incr reached
    }
  }
  set worst [expr {[dict exists $stall_slack $side] ? [tcl::mathfunc::min {*}[dict values [dict get $stall_slack $side]]] : "none"}]
  set tiles_reached [expr {[dict exists $stall_slack $side] ? [dict size [dict get $stall_slack $side]] : 0}]
  set check_name [dict get {max setup min hold} $side]
  check [expr {$tiles_reached == $tile_count && [met $worst]}] \
    "stall $check_name slack [picoseconds $worst] at least 0 ps ($stall_name to $reached of [llength $enables] clock-gate enables, in $tiles_reached of $tile_count tiles)"
}

sta::redirect_file_begin $reports/stall_$corner.rpt
sta::report_line "Stall paths at the $corner corner, the 5 worst for setup and for hold, written by scripts/flat_timing.tcl"
foreach side {max min} {
  if {[llength $stall_registers] && [llength $enables]} {
    report_checks -from $stall_registers -to $enables -path_delay $side -endpoint_path_count 1 -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1
  }
}
sta::redirect_file_end

# BROADCAST
# The broadcast launches from one register copy in each column (nbe_bcast); the end columns, farthest from the SRAMs and the controller, are reported apart, and all tiles together. Tiles 2c and 2c + 1 form column c.
set broadcast_slack [dict create]
set broadcast_pins {}
dict for {index name} $tiles {
  set pins [get_pins -quiet -of_objects [dict get $tile_cells $index] -filter "name =~ bc_*"]
  lappend broadcast_pins {*}$pins
  foreach side {max min} {
    if {[llength $pins]} {
      foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
        dict set broadcast_slack $side $index [get_property $path slack]
      }
    }
  }
}
set last [expr {$tile_count / 2 - 1}]
set groups [list "column 0 (tiles 0 and 1)" {0 1} \
  "column $last (tiles [expr {2 * $last}] and [expr {2 * $last + 1}])" [list [expr {2 * $last}] [expr {2 * $last + 1}]] \
  "all $tile_count tiles" [dict keys $tiles]]
foreach side {max min} {
  foreach {label members} $groups {
    set values {}
    foreach index $members {
      if {[dict exists $broadcast_slack $side $index]} {
        lappend values [dict get $broadcast_slack $side $index]
      }
    }
    set worst [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
    check [expr {[llength $values] == [llength $members] && [met $worst]}] \
      "broadcast [dict get {max setup min hold} $side] slack [picoseconds $worst] at least 0 ps, $label"
  }
}

sta::redirect_file_begin $reports/broadcast_$corner.rpt
sta::report_line "Broadcast paths into every tile at the $corner corner, the 5 worst for setup and for hold, written by scripts/flat_timing.tcl"
foreach side {max min} {
  if {[llength $broadcast_pins]} {
    report_checks -through $broadcast_pins -path_delay $side -endpoint_path_count 1 -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1
  }
}
sta::redirect_file_end

# WHOLE DESIGN
foreach side {max min} {
  set worst none
  set endpoint ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    set value [get_property $path slack]
    if {$worst eq "none" || $value < $worst} {
      set worst $value
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  check [met $worst] \
    "[dict get {max setup min hold} $side] slack [picoseconds $worst] at least 0 ps over the whole design (at $endpoint)"
}

# CLOCK INSERTION AND SKEW
# Every flop of every tile counts, and clock gates are not sinks. Each flop's arrival is the mean of its early and late arrival, as in the tile's own check, so the derates do not count as skew.
set insertion_limit 595.0
set skew_limit 100.0
set arrivals [dict create]
set latest_pin ""
set earliest_pin ""
set latencies [::clock_arrival::latencies]
if {[dict exists $latencies clk]} {
  dict for {pin corners} [dict get $latencies clk] {
    set name [get_full_name $pin]
    set index [tile_of $name]
    if {$index eq ""} continue
    set time [sta::time_sta_ui [dict get $corners $corner]]
    dict lappend arrivals $index $time
    if {$latest_pin eq "" || $time > $latest} {
      set latest $time
      set latest_pin $name
    }
    if {$earliest_pin eq "" || $time < $earliest} {
      set earliest $time
      set earliest_pin $name
    }
  }
}
set flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[tile_of [get_full_name $pin]] ne ""} {
    incr flops
  }
}
set timed [tcl::mathop::+ 0 {*}[lmap values [dict values $arrivals] {llength $values}]]
check [expr {$timed > 0 && $timed == $flops}] "$timed of $flops tile flops have a clock arrival from clk"
if {$timed} {
  check [expr {$latest <= $insertion_limit}] [format "insertion delay %.1f ps at most %.0f ps (%s)" $latest $insertion_limit $latest_pin]
  check [expr {$latest - $earliest <= $skew_limit}] [format "skew %.1f ps (%.1f ps at %s to %.1f ps at %s) at most %.0f ps" \
    [expr {$latest - $earliest}] $earliest $earliest_pin $latest $latest_pin $skew_limit]
} else {
  check 0 "insertion delay: no tile flop has a clock arrival"
  check 0 "skew: no tile flop has a clock arrival"
}

# FIGURES BY TILE
puts [format "%-6s %-7s %12s %12s %16s %16s %14s %12s" tile column "stall setup" "stall hold" "broadcast setup" "broadcast hold" "earliest flop" "latest flop"]
dict for {index name} $tiles {
  set row [list $index [expr {$index / 2}]]
  foreach {group side} {stall_slack max stall_slack min broadcast_slack max broadcast_slack min} {
    lappend row [expr {[dict exists [set $group] $side $index] ? [slack [dict get [set $group] $side $index]] : "none"}]
  }
  if {[dict exists $arrivals $index]} {
    lappend row [slack [tcl::mathfunc::min {*}[dict get $arrivals $index]]] [slack [tcl::mathfunc::max {*}[dict get $arrivals $index]]]
  } else {
    lappend row none none
  }
  puts [format "%-6s %-7s %12s %12s %16s %16s %14s %12s" {*}$row]
}

puts "flat timing $corner: $failures failed"
if {$failures} {
  exit 1
}
