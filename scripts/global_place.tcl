source scripts/load.tcl
set block [ord::get_db_block]

# PORT BUFFERS
remove_buffers
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
global_connect

# CHECKS
# The stage stops on an unconstrained endpoint, an illegal macro or an unconnected supply pin.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [utl::teeStringEnd]
if {[string trim $unconstrained] ne ""} {
  error "unconstrained endpoints"
}

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro [$inst getName] is not fixed inside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$other ne $inst && $overlap_x > 0 && $overlap_y > 0} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

write_db $build/5_global_place.odb
