# Fillers, decaps and taps have no function and are not counted.
proc slvt_cells {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

# Every wire and via of every net, supplies too, is counted, with the nets that reach above the top layer.
proc layer_level {layer} {
  if {[$layer getType] eq "ROUTING"} {
    return [$layer getRoutingLevel]
  }
  return [[$layer getUpperLayer] getRoutingLevel]
}
proc shapes_above {block top_layer} {
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set high {}
  set decoder [odb::dbWireDecoder]
  set shapes 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      set layered [lmap name {PATH JUNCTION SHORT VWIRE VIA TECH_VIA} {set odb::dbWireDecoder_$name}]
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $layered} {
          set layer [$decoder getLayer]
          incr shapes
          if {[layer_level $layer] > $top_level} {
            lappend high "[$net getName] ([$layer getName])"
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr shapes
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[layer_level $layer] > $top_level} {
          lappend high "[$net getName] ([$layer getName])"
        }
      }
    }
  }
  return [list $shapes [lsort -unique $high]]
}
