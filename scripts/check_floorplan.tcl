source scripts/load.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {passed text} {
  global failures
  if {$passed} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# A test case damages the database here, before anything is measured.
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# ROUTING LAYERS
set limits [open signoff/$::env(LEVEL).limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> locked_layer
close $limits
check [expr {$max_layer eq $locked_layer}] "routing stops at $max_layer, the specification's top layer is $locked_layer"
set top_level [[[[ord::get_db] getTech] findLayer $max_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr {[llength $high_pins] == 0}] "no pin above $max_layer ([lrange $high_pins 0 4])"

# SCAN
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    set exempt 0
    foreach pattern $scan_exempt {
      if {[string match $pattern [$inst getName]]} {
        set exempt 1
      }
    }
    if {!$exempt} {
      lappend plain "[$inst getName] ($master)"
    }
  }
}
check [expr {[llength $plain] == 0}] "every flop is a scan flop: [llength $scan_flops] scan flops, [llength $plain] others [lrange $plain 0 2]"

# A chain is followed from each scan_in port through buffers and inverters, from SI to QN of each flop, to a scan_out port. Chains are present once any scan_in port reaches an SI pin.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [$bterm getName]
      }
    }
  }
  return $loads
}

set starts [lsort [lmap bterm [$block getBTerms] {expr {[string match scan_in* [$bterm getName]] ? $bterm : [continue]}}]]
set stitched 0
foreach bterm $starts {
  if {[llength [scan_loads [$bterm getNet]]]} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "note  scan chains are not stitched yet"
} else {
  set chained 0
  foreach bterm $starts {
    set loads [scan_loads [$bterm getNet]]
    while {[llength $loads] == 1 && [string match *Inst* [lindex $loads 0]]} {
      incr chained
      set loads [scan_loads [[[lindex $loads 0] findITerm QN] getNet]]
    }
    check [expr {[llength $loads] == 1 && [string match scan_out* $loads]}] "chain from [$bterm getName] ends on one scan_out port ($loads)"
  }
  check [expr {$chained == [llength $scan_flops]}] "[llength $starts] chains hold $chained of [llength $scan_flops] scan flops"
}

# LEVEL
source scripts/check_$::env(LEVEL).tcl

puts "floorplan check: $failures failed"
if {$failures} {
  exit 1
}
