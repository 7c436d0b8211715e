# Clock trunk along the spine

source scripts/clock_cells.tcl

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
  lappend trunk_taps [list $x $tile_net $gate_net $register_net $net]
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

# find the west and east ends of the tile rows
set row_west [tcl::mathfunc::min {*}[lmap held $trunk_clock_pins {[[[lindex $held 0] getInst] getBBox] xMin}]]
set row_east [tcl::mathfunc::max {*}[lmap held $trunk_clock_pins {[[[lindex $held 0] getInst] getBBox] xMax}]]

# sort the registers beyond the rows' ends, which hold the port registers, from the others
set edge_sinks {west {} east {}}
set column_sinks {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend column_sinks $iterm
  } elseif {$x < $row_west} {
    dict lappend edge_sinks west $iterm
  } elseif {$x > $row_east} {
    dict lappend edge_sinks east $iterm
  } else {
    lappend column_sinks $iterm
  }
}

# give each end its own register tap, reached by a run from the nearest column
# Hung on the end columns' taps, the west port registers lay 100 um from their tap and came about 40 ps
# after the mean, with the SRAMs on their leaves 90 to 140 ps after it, so every end gets a tap of its own.
set edge_taps {}
foreach side {west east} {
  set iterms [dict get $edge_sinks $side]
  if {![llength $iterms]} continue
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set column [lindex $trunk_taps [expr {$side eq "west" ? 0 : "end"}]]
  set run_net [trunk_run clock_${side} [lindex $column 0] $spine_y $x $spine_y [lindex $column 4]]
  set tap_net [trunk_buffer clock_registers_$side $trunk_buffer_cell $x $y $run_net]
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
  dict set edge_taps $side [list $x $run_net $tap_net]
  puts "cts: $side tap at x [expr {$x / double($dbu)}] um for [llength $iterms] registers"
}

# find the mean x of each module's registers and gates between the rows' ends
set module_xs {}
foreach iterm $column_sinks {
  set inst [$iterm getInst]
  if {[regexp {^([^.]+)\.} [$inst getName] -> module]} {
    set box [$inst getBBox]
    dict lappend module_xs $module [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set module_x [dict map {module xs} $module_xs {expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}}]

# move every other register and clock gate to the taps of the column nearest its module's centre, or of
# its own nearest column when it lies further than trunk_module_reach_um from that
# Registers of one module on one column share the trunk down to that column, so the timer's credit for
# the common clock path covers their paths. Split by nearest column, the reduction straddled the root of
# the trunk between columns 3 and 4, and its paths kept only the first 125 ps in common.
set moved 0
set reach [expr {$trunk_module_reach_um * $dbu}]
foreach iterm $column_sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set home $x
  if {[regexp {^([^.]+)\.} [$inst getName] -> module]} {
    set centre [dict get $module_x $module]
    set home_tap [lindex [lsort -real -index 0 [lmap tap $trunk_taps {list [expr {abs([lindex $tap 0] - $centre)}] $tap}]] 0 1]
    if {abs([lindex $home_tap 0] - $x) <= $reach} {
      set home [lindex $home_tap 0]
    }
  }
  set nearest [lindex [lsort -real -index 0 [lmap tap $trunk_taps {list [expr {abs([lindex $tap 0] - $home)}] $tap}]] 0 1]
  $iterm connect [lindex $nearest [expr {[string match ICG* [[$inst getMaster] getName]] ? 2 : 3}]]
  incr moved
}
puts "cts: trunk over [llength $columns] columns on y [expr {$spine_y / double($dbu)}] um, $moved sinks on its taps"

# hang the held macro clock pins on taps of their own
if {[llength $held_clock_pins]} {
  source scripts/macro_clock_taps.tcl
}

# list the nets that the tree builder must buffer: the taps, every gated clock and the other clock ports
set tree_nets {}
foreach tap $trunk_taps {
  lappend tree_nets [[lindex $tap 2] getName] [[lindex $tap 3] getName]
}
dict for {side tap} $edge_taps {
  lappend tree_nets [[lindex $tap 2] getName]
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
  if {([string match ICG* [[$inst getMaster] getName]] || [regexp {^clock_(gates|registers)_\w+$} [$inst getName]])
      && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
    lappend fixed_drivers $inst
  }
}
