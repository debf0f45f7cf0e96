# GUIDES OF THE NETS THAT A STAGE ROUTES AGAIN
# The incremental global router (global_route -start_incremental to -end_incremental) routes only the nets that change while it
# runs, and the detailed route takes a net without a wire along the guides that the database holds for it. A net made before the
# router started has no guides, and the detailed route leaves it without a wire: on the seventeenth pass the touch-up's tile taps
# made clock_tile_east_2_south_pad_touch0_0_net (between a new delay buffer and its tap) before the router started, and the stage
# stopped on its routed check after the whole detailed route.

# Each of the given nets that has no guides is made again, with its name, type and pins; called while the incremental router runs,
# so that the router routes it. Returns the names of all the given nets, since the handles of the nets made again change.
proc remake_unguided_nets {stage nets} {
  set block [ord::get_db_block]
  set names {}
  set remade 0
  foreach net $nets {
    set name [$net getName]
    lappend names $name
    if {[llength [$net getGuides]] > 0} continue
    if {[llength [$net getBTerms]] > 0} {
      error "$stage: $name has no guides and a port, which this step does not make again"
    }
    set iterms [$net getITerms]
    set sig_type [$net getSigType]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $sig_type
    foreach iterm $iterms {
      $iterm connect $net
    }
    incr remade
  }
  puts "$stage: $remade nets without guides made again under the incremental router"
  return $names
}

# Stops the stage if one of the named nets with two pins or more has no guides after the global route.
proc require_guides {stage names} {
  set block [ord::get_db_block]
  set missing {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$stage: net $name is not in the database"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "$stage: [llength $missing] nets to route again have no guides, so the detailed route would leave them without a wire: [lrange $missing 0 9]"
  }
  puts "$stage: every one of [llength $names] nets to route again has guides"
}
