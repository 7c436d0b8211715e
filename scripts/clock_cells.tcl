# Clock buffers placed by script

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]

# move a point out of any macro to the nearer side of it, by a micron
proc clear_of_macros {x y} {
  global macro_boxes dbu
  foreach box $macro_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $dbu : [$box xMax] + $dbu}]
    }
  }
  return $x
}

# create a placed buffer centred on a point, with its output on a new clock net
# The net must not share the buffer's name, because a SPEF reader takes NAME:0 for a pin of that buffer.
proc trunk_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock trunk: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  set x [clear_of_macros $x $y]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}
