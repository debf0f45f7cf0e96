# UTILIZATION
set core_area [area $core]
set floorplan_cells [[odb::dbDoubleProperty_find $block floorplan_cell_area] getValue]
set sized [expr {$floorplan_cells / $core_area}]
check [expr {abs($sized - 0.58) <= 0.01 && $utilization == 0.58}] [format "the core holds the cells of the floorplan at %.1f%% (58%%)" [expr {100 * $sized}]]
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
  }
}
set placed [expr {$cell_area / $core_area}]
check [expr {$placed <= $utilization + 0.12}] [format "placed utilization %.1f%% is within 12 points of the target" [expr {100 * $placed}]]

# OUTLINE
set width [microns [$die dx]]
set height [microns [$die dy]]
set pitches [expr {$width / $strap_pitch}]
check [expr {abs($pitches - round($pitches)) < 1e-6}] [format "tile width %.3f um is a whole number of strap pitches (%.2f)" $width $pitches]
set package [open rtl/common/nbe_pkg.sv]
regexp {N_TILES\s*=\s*(\d+)} [read $package] -> tiles
close $package
set columns [expr {$tiles / 2}]
set array_width [expr {$columns * $width + ($columns - 1) * $channel + 2 * $die_margin}]
set array_height [expr {2 * $height + $spine_height + 2 * $die_margin}]
set aspect [expr {$array_width / $array_height}]
check [expr {abs($aspect - $aspect_target) <= 0.1}] [format "%d tiles of %.1f x %.1f um give an array of %.0f x %.0f um, %.2f:1" $tiles $width $height $array_width $array_height $aspect]

# KEEP-OUTS
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$inst isPlaced] && ($x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax])} {
    lappend outside [$inst getName]
  }
}
check [expr {[llength $outside] == 0}] "every cell centre lies inside the core ([llength $outside] outside [lrange $outside 0 2])"

set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [microns [$box xMin]] [microns [$box xMax]]]
      }
    }
  }
}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list [$bterm getName] [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}] [microns [$box yMin]] [[$box getTechLayer] getName]]
    }
  }
}
set crowded {}
foreach pin $pins {
  lassign $pin name x
  foreach strap $straps {
    if {$x > [lindex $strap 0] - $pin_strap_keepout && $x < [lindex $strap 1] + $pin_strap_keepout} {
      lappend crowded $name
    }
  }
}
check [expr {[llength $straps] > 0 && [llength $crowded] == 0}] "[llength $straps] straps on M5, no pin within $pin_strap_keepout um of one ([lrange $crowded 0 2])"

# PINS
set off_edge {}
foreach pin $pins {
  if {[lindex $pin 2] > 0.001} {
    lappend off_edge [lindex $pin 0]
  }
}
check [expr {[llength $off_edge] == 0}] "all [llength $pins] signal pins are on the south edge ([lrange $off_edge 0 2])"

set layers {}
set position [dict create]
foreach pin [lsort -real -index 1 $pins] {
  lappend layers [lindex $pin 3]
  dict set position [lindex $pin 0] [lindex $pin 1]
}
set repeats 0
foreach this [lrange $layers 0 end-1] next [lrange $layers 1 end] {
  if {$this eq $next} {
    incr repeats
  }
}
check [expr {[lsort -unique $layers] eq [lsort $pin_layers] && $repeats <= 2}] "pins alternate on [lsort -unique $layers] ($repeats neighbours share a layer)"

set clock_offset [expr {abs([dict get $position clk] - $width / 2)}]
check [expr {$clock_offset < 1.0}] [format "clk is %.2f um from the centre of the edge" $clock_offset]

set unordered 0
for {set bit 1} {$bit < 520} {incr bit} {
  if {[dict get $position "bc_data\[$bit\]"] <= [dict get $position "bc_data\[[expr {$bit - 1}]\]"]} {
    incr unordered
  }
}
check [expr {$unordered == 0}] "bc_data runs west to east in field order ($unordered bits out of order)"

set sequence [lmap pin [lsort -real -index 1 $pins] {lindex $pin 0}]
set apart 0
for {set bit 0} {$bit < 96} {incr bit} {
  if {abs([lsearch -exact $sequence "pf_data\[$bit\]"] - [lsearch -exact $sequence "sf_data\[$bit\]"]) != 1} {
    incr apart
  }
}
check [expr {$apart == 0}] "each pf_data bit is the neighbour of its sf_data bit ($apart are not)"
