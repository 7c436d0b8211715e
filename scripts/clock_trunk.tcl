# Clock trunk along the spine

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# create a placed buffer centred on a point, with its output on a new clock net
# The net must not share the buffer's name, because a SPEF reader takes NAME:0 for a pin of that buffer.
proc trunk_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock trunk: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# drive a point from a net, with repeaters so that no segment is longer than the limit, and none for a point
# that the net already reaches
proc trunk_run {name x0 y0 x1 y1 input} {
  global trunk_buffer_cell trunk_segment_um dbu
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set segments [expr {$length < 1 ? 0 : int(ceil($length / $trunk_segment_um))}]
  set net $input
  for {set i 1} {$i <= $segments} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($segments)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($segments)}]
    set net [trunk_buffer ${name}_$i $trunk_buffer_cell $x $y $net]
  }
  return $net
}

# build a balanced binary tree over the tile columns, ending in three taps a column
proc trunk_branch {name columns x0 y input} {
  global trunk_buffer_cell trunk_taps dbu
  set xs [lmap column $columns {lindex $column 0}]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set net [trunk_run $name $x0 $y $x $y $input]
  if {[llength $columns] > 1} {
    set half [expr {[llength $columns] / 2}]
    trunk_branch ${name}_0 [lrange $columns 0 $half-1] $x $y $net
    trunk_branch ${name}_1 [lrange $columns $half end] $x $y $net
    return
  }
  set index [llength $trunk_taps]
  set tile_net [trunk_buffer clock_tiles_$index $trunk_buffer_cell $x $y $net]
  foreach iterm [lindex $columns 0 1] {
    $iterm connect $tile_net
  }
  set gate_net [trunk_buffer clock_gates_$index $trunk_buffer_cell $x [expr {$y - 3 * $dbu}] $net]
  set register_net [trunk_buffer clock_registers_$index $trunk_buffer_cell $x [expr {$y + 3 * $dbu}] $net]
  lappend trunk_taps [list $x $tile_net $gate_net $register_net]
}

# group the held tile clock pins into columns, a north and a south tile each
set columns {}
set pin_ys {}
foreach held $trunk_clock_pins {
  lassign [[lindex $held 0] getAvgXY] ok x y
  dict lappend columns $x [lindex $held 0]
  lappend pin_ys $y
}
set columns [lsort -integer -index 0 [lmap {x iterms} $columns {list $x $iterms}]]
if {[llength $columns] & ([llength $columns] - 1)} {
  error "clock trunk: [llength $columns] tile columns, not a power of two"
}
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]

# enter the spine above the clock pin and rise to its centre line
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set entry_y [expr {[tcl::mathfunc::min {*}$pin_ys] + int(4 * $dbu)}]
set sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set spine_net [trunk_buffer clock_entry $trunk_buffer_cell $port_x $entry_y $port_net]
set trunk_net [trunk_run clock_riser $port_x $entry_y $port_x $spine_y $spine_net]
set trunk_taps {}
trunk_branch clock_trunk $columns $port_x $spine_y $trunk_net

# move every register and clock gate to the taps of its nearest column
set moved 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest [lindex [lsort -real -index 0 [lmap tap $trunk_taps {list [expr {abs([lindex $tap 0] - $x)}] $tap}]] 0 1]
  $iterm connect [lindex $nearest [expr {[string match ICG* [[$inst getMaster] getName]] ? 2 : 3}]]
  incr moved
}
puts "cts: trunk over [llength $columns] columns on y [expr {$spine_y / double($dbu)}] um, $moved sinks on its taps"

# list the nets that the tree builder must buffer: the taps, every gated clock and the other clock ports
set tree_nets {}
foreach tap $trunk_taps {
  lappend tree_nets [[lindex $tap 2] getName] [[lindex $tap 3] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach other $trunk_other_clocks {
  lappend tree_nets [[[$block findBTerm $other] getNet] getName]
}

# hold the clock gates and the taps in place while the tree builder runs
# The builder clones a gate or tap buffer whose sinks lie apart and moves it to their centre, but leaves
# the clone outside the tree it balances. It skips a fixed driver.
set fixed_drivers {}
foreach inst [$block getInsts] {
  if {([string match ICG* [[$inst getMaster] getName]] || [regexp {^clock_(gates|registers)_\d+$} [$inst getName]])
      && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
    lappend fixed_drivers $inst
  }
}
