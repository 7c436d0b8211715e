# Tile tap balance on extracted arrivals

source scripts/clock_cells.tcl

# read the tile's registers' mean clock insertion at SS from its timing view
set stream [open [string map {CORNER ss} [lindex $block_views 0]]]
set text [read $stream]
close $stream
if {![regexp {mean register clock insertion of clk: ([-\d.]+) ps} $text -> tile_latency]} {
  error "tile balance: no mean register clock insertion in the SS view"
}

# measure each tap's tiles against the mean of the core clock's registers
proc tap_offsets {target} {
  global block tile_latency
  set offsets {}
  foreach inst [$block getInsts] {
    if {![string match clock_tiles_* [$inst getName]]} continue
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {![llength $pins]} continue
    set total 0.0
    foreach pin $pins {
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set total [expr {$total + [sta::time_sta_ui [dict get $found clk ss]]}]
    }
    dict set offsets [$inst getName] [expr {$total / [llength $pins] + $tile_latency - $target}]
  }
  return $offsets
}

# the delay buffers ahead of a tap, nearest first
proc tap_delays {inst} {
  global trunk_delay_cell
  set delays {}
  while 1 {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $trunk_delay_cell \
      || ![string match clock_*delay_* [$driver getName]]} {
      return $delays
    }
    lappend delays $driver
    set inst $driver
  }
}

# add or take away one delay buffer a step of each tap's gap outside the tolerance
sta::worst_slack_cmd max
set target [mean_clock_arrival clk ss]
set offsets [tap_offsets $target]
puts [format "eco balance: register mean %.1f ps at SS, tile insertion %.1f ps, taps %+.1f to %+.1f ps" $target \
  $tile_latency [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]]]
set added 0
set removed 0
dict for {name offset} $offsets {
  set steps [expr {int(round(abs($offset) / $clock_branch_step_ps))}]
  if {abs($offset) <= $eco_tile_balance_ps || !$steps} continue
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  if {$offset < 0} {
    set box [$inst getBBox]
    for {set i 0} {$i < $steps} {incr i} {
      set net [trunk_buffer clock_eco_delay_[incr added] $trunk_delay_cell [$box xMin] [$box yMin] [$input getNet]]
      $input connect $net
    }
  } else {
    foreach delay [lrange [tap_delays $inst] 0 $steps-1] {
      set net [$input getNet]
      $input connect [[$delay findITerm A] getNet]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts [format "eco balance: %s at %+.1f ps, %d steps" $name $offset $steps]
}
sta::worst_slack_cmd max
set offsets [tap_offsets $target]
puts [format "eco balance: %d delay buffers added, %d removed, taps now %+.1f to %+.1f ps (new wires unextracted)" \
  $added $removed [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]]]
