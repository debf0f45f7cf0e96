proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are taken in bands of rows, alternately west to east and east to west, running north or south.
proc scan_snake {flops band north} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst [expr {$north ? $row : -$row}] $along]
  }
  # Tcl sorts are stable, so the second sort keeps the order along each band.
  set ordered [lsort -integer -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]
  return [lmap flop $ordered {lindex $flop 0}]
}

# PORT BUFFERS
proc scan_input_buffer {chain port} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_in_buffer_$chain]
  set net [odb::dbNet_create $block scan_in_net_$chain]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [[$port getBBox] xMin] [[$port getBBox] yMin]
  $buffer setPlacementStatus PLACED
  return $net
}

# The scan output is tied low until the chain is stitched.
proc scan_output_buffer {chain port previous} {
  set block [ord::get_db_block]
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "[$port getName] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $buffer setLocation [[$port getBBox] xMin] [[$port getBBox] yMin]
  $buffer setPlacementStatus PLACED
}

# SCAN ENABLE TREE
proc scan_enable_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc scan_enable_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The buffers that placement hung on scan_en are replaced by a root at the port, one branch for each column of equal load count, and leaves at the centres of equal groups of loads in each column.
proc scan_enable_tree {columns leaves} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  set port_net [$port getNet]

  # OLD BUFFERS AND LOADS
  set old_buffers {}
  set loads {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }

  # NEW TREE
  set port_box [$port getBBox]
  set root_net [scan_enable_buffer BUFx12f_ASAP7_75t_L scan_enable_root $port_net [$port_box xMin] [$port_box yMin]]
  set by_x [lsort -integer -index 1 $loads]
  for {set column 0} {$column < $columns} {incr column} {
    set group [lrange $by_x [expr {$column * [llength $by_x] / $columns}] [expr {($column + 1) * [llength $by_x] / $columns - 1}]]
    set branch_net [scan_enable_buffer BUFx12f_ASAP7_75t_L scan_enable_branch_$column $root_net \
      [scan_enable_mean [lmap load $group {lindex $load 1}]] [scan_enable_mean [lmap load $group {lindex $load 2}]]]
    set by_y [lsort -integer -index 2 $group]
    for {set leaf 0} {$leaf < $leaves} {incr leaf} {
      set cluster [lrange $by_y [expr {$leaf * [llength $by_y] / $leaves}] [expr {($leaf + 1) * [llength $by_y] / $leaves - 1}]]
      set leaf_net [scan_enable_buffer BUFx6f_ASAP7_75t_L scan_enable_leaf_${column}_$leaf $branch_net \
        [scan_enable_mean [lmap load $cluster {lindex $load 1}]] [scan_enable_mean [lmap load $cluster {lindex $load 2}]]]
      foreach load $cluster {
        [lindex $load 0] connect $leaf_net
      }
    }
  }
  puts "scan enable: [llength $old_buffers] buffers replaced by a tree of [expr {1 + $columns + $columns * $leaves}] for [llength $loads] loads"
}
