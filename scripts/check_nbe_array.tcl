# OUTLINE
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]
check [expr {abs($aspect - $aspect_target) <= 0.1}] [format "die %.0f x %.0f um, %.2f:1" $width $height $aspect]

# TILES
set north {}
set south {}
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "nbe_tile"} {
    set box [$inst getBBox]
    set entry [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]] [$inst getOrient] [$inst getName]]
    if {[microns [$box yMin]] > $height / 2} {
      lappend north $entry
    } else {
      lappend south $entry
    }
  } elseif {[$master isBlock]} {
    set box [$inst getBBox]
    lappend rams [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]] [$inst getOrient] [$inst getName]]
  }
}
check [expr {[llength $north] == [llength $south] && [llength $north] > 0}] "[llength $north] tiles north and [llength $south] south of the spine"
set wrong {}
foreach tile $north {
  if {[lindex $tile 4] ne "R0"} {
    lappend wrong [lindex $tile 5]
  }
}
foreach tile $south {
  if {[lindex $tile 4] ne "MX"} {
    lappend wrong [lindex $tile 5]
  }
}
check [expr {[llength $wrong] == 0}] "north tiles stand upright and south tiles are mirrored about the x axis ([lrange $wrong 0 2])"

set spine_bottom [tcl::mathfunc::max {*}[lmap tile $south {lindex $tile 3}]]
set spine_top [tcl::mathfunc::min {*}[lmap tile $north {lindex $tile 2}]]
check [expr {abs($spine_top - $spine_bottom - $spine_height) < 0.01}] [format "the spine between the banks is %.2f um tall" [expr {$spine_top - $spine_bottom}]]

set widest 0.0
foreach bank [list $north $south] {
  set bank [lsort -real -index 0 $bank]
  foreach left [lrange $bank 0 end-1] right [lrange $bank 1 end] {
    set widest [expr {max($widest, [lindex $right 0] - [lindex $left 1])}]
  }
}
check [expr {$widest <= 12.0}] [format "the widest channel between tiles is %.3f um (12 um at most)" $widest]

# SRAMS
set rams [lsort -real -index 0 $rams]
set off_centre 0.0
foreach ram $rams {
  set off_centre [expr {max($off_centre, abs(([lindex $ram 2] + [lindex $ram 3]) / 2 - ($spine_bottom + $spine_top) / 2))}]
}
check [expr {$off_centre < 0.5}] [format "%d SRAMs stand in one row centred in the spine (%.3f um off at most)" [llength $rams] $off_centre]
set east_end [tcl::mathfunc::max {*}[lmap ram $rams {lindex $ram 1}]]
check [expr {$east_end <= $width / 2}] [format "the SRAM row ends at %.1f um, in the west half" $east_end]
set facing {}
set previous_end 0.0
for {set i 0} {$i < [llength $rams]} {incr i} {
  lassign [lindex $rams $i] x0 x1 y0 y1 orient name
  set next_start [expr {$i + 1 < [llength $rams] ? [lindex $rams [expr {$i + 1}] 0] : $width}]
  if {$orient eq "R0"} {
    set gap [expr {$x0 - $previous_end}]
  } elseif {$orient eq "MY"} {
    set gap [expr {$next_start - $x1}]
  } else {
    set gap 0
  }
  if {$gap < $ram_channel - 0.01} {
    lappend facing $name
  }
  set previous_end $x1
}
check [expr {[llength $facing] == 0}] "each SRAM's pin edge faces a channel of at least $ram_channel um ([lrange $facing 0 2])"

# KEEP-OUTS
set covered {}
set macros [concat $north $south $rams]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach macro $macros {
    if {$x > [lindex $macro 0] && $x < [lindex $macro 1] && $y > [lindex $macro 2] && $y < [lindex $macro 3]} {
      lappend covered [$inst getName]
    }
  }
}
check [expr {[llength $covered] == 0}] "no cell lies on a tile or an SRAM ([llength $covered] do [lrange $covered 0 2])"

# PINS
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [expr {[string match id_* $name] || [string match ld_* $name] ? "west" : [string match fo_* $name] ? "east" : "south"}]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] south [expr {[$box yMin] == [$die yMin]}]]
    if {![dict get $on $side]} {
      lappend misplaced $name
    }
  }
}
check [expr {[llength $misplaced] == 0}] "ID stream and atom load pins west, forces east, the rest south ([lrange $misplaced 0 2])"
