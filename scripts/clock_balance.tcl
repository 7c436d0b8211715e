# Clock trunk balance

# read the tile's own insertion delay at a corner from its timing view
# The view names its registers' mean clock insertion, which the tile's port budgets count from. Its latest
# clock tree path is no measure of it: tile-r6's view gave 214.3 ps at SS, where the registers' mean was
# 187.0 ps, and top-r11's tiles, balanced with the latest path, sat up to 36.3 ps ahead of the top's mean.
proc block_latency {view_corner} {
  global block_views
  set file [string map [list CORNER $view_corner] [lindex $block_views 0]]
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {mean register clock insertion of clk: ([-\d.]+) ps} $text -> time]} {
    error "clock balance: no mean register clock insertion in $file"
  }
  return $time
}

# find the tap or clock gate that a register's clock comes through
proc branch_driver {iterm} {
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]] || [string match clock_registers_* [$driver getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# free the clock gates and taps again for legalization
set block [ord::get_db_block]
foreach inst $fixed_drivers {
  $inst setPlacementStatus PLACED
}
set clones [lmap inst [$block getInsts] {expr {[string match clone_* [$inst getName]] ? [$inst getName] : [continue]}}]
if {[llength $clones]} {
  error "clock balance: the tree builder cloned [llength $clones] clock drivers ([lrange $clones 0 2])"
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# split slow clock leaves
source scripts/clock_leaves.tcl
for {set pass 0} {$pass < 3} {incr pass} {
  set split [split_leaves placement {^clkbuf_} clock_leaf_ $clock_leaf_slew_ps]
  puts "cts: leaf pass $pass, $split leaves over $clock_leaf_slew_ps ps split"
  if {!$split} break
}

# the registers behind a clock gate or a tap, through the buffers of its tree
proc branch_sinks {driver} {
  set pins {}
  set queue [list [[$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[string match BUF* [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* [$master getName]]} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

# collect the branches: every register tap, clock gate, macro tap and tile tap
set branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set kind gates
  } elseif {[regexp {^clock_(registers|macros|tiles)_\w+$} $name -> kind]} {
  } else {
    continue
  }
  set pins [branch_sinks $inst]
  if {[llength $pins]} {
    dict set branches $name [list $kind $pins]
  }
}
set untapped [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] \
  && [branch_driver [$inst findITerm CLK]] eq "" ? [$inst getName] : [continue]}}]
set counts {}
dict for {name branch} $branches {
  dict incr counts [lindex $branch 0]
}
puts "cts: branches [join [lmap {kind count} $counts {list $count $kind}] {, }], [llength $untapped] registers on none ([lrange $untapped 0 2])"

# measure the mean arrival of a set of pins at the slow corner
proc mean_arrival {pins} {
  global corner
  set total 0.0
  foreach pin $pins {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [sta::time_sta_ui [dict get $found clk $corner]]}]
  }
  return [expr {$total / [llength $pins]}]
}

# put delay buffers ahead of a tap's or a gate's clock input, or take the nearest ones away again
proc delay_ahead {inst count} {
  global trunk_delay_cell delay_count delays
  set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  set box [$inst getBBox]
  for {set i 0} {$i < $count} {incr i} {
    set name clock_delay_[incr delay_count]
    set net [trunk_buffer $name $trunk_delay_cell [$box xMin] [$box yMin] [$input getNet]]
    $input connect $net
    dict lappend delays [$inst getName] $name
  }
}
proc remove_delays {inst count} {
  global delays
  set block [ord::get_db_block]
  set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  for {set i 0} {$i < $count && [llength [dict get $delays [$inst getName]]]} {incr i} {
    set buffer [$block findInst [lindex [dict get $delays [$inst getName]] end]]
    dict set delays [$inst getName] [lrange [dict get $delays [$inst getName]] 0 end-1]
    set net [$input getNet]
    $input connect [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Balance every branch against the mean of the core clock's registers, a tile tap by its pins plus the
# tile's own insertion delay. An early branch gets a delay buffer for each clock_branch_step_ps of its gap,
# rounded, so that a gap of less than half a step is left rather than overshot. A late branch loses delay
# buffers of its own first, and a late gate without them is sized up. A buffer ahead of a large gate
# can take 40 ps, so a branch that would step back over the mean is settled instead.
set delay_count 0
set delays {}
set sized 0
set last {}
set settled {}
for {set round 0} {$round <= $clock_balance_rounds} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set target [mean_clock_arrival clk $corner]
  set latency [block_latency $corner]
  set offsets {}
  set ranges {}
  dict for {name branch} $branches {
    lassign $branch kind pins
    set offset [expr {[mean_arrival $pins] + ($kind eq "tiles" ? $latency : 0) - $target}]
    dict set offsets $name $offset
    dict lappend ranges $kind $offset
  }
  set kept [tcl::mathop::+ 0 {*}[lmap {name list} $delays {llength $list}]]
  puts [format "cts: balance round %d, mean %.1f ps, %s, %d delay buffers, %d gates sized" $round $target \
    [join [lmap {kind values} $ranges {format "%s %+.1f to %+.1f" $kind [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]}] {, }] $kept $sized]

  if {$round == $clock_balance_rounds} break
  set changed 0
  dict for {name offset} $offsets {
    set inst [$block findInst $name]
    set steps [expr {int(round(abs($offset) / $clock_branch_step_ps))}]
    if {abs($offset) <= $trunk_tolerance_ps || !$steps || $name in $settled} continue

    # settle a branch that a step would take back, on the nearer of its last two states
    if {[dict exists $last $name] && ($offset < 0) != ([dict get $last $name] < 0)} {
      lappend settled $name
      if {abs([dict get $last $name]) >= abs($offset)} continue
    }
    dict set last $name $offset
    if {$offset < 0} {
      delay_ahead $inst $steps
      set changed 1
    } elseif {[dict exists $delays $name] && [llength [dict get $delays $name]]} {
      remove_delays $inst $steps
      set changed 1
    } elseif {[lindex [dict get $branches $name] 0] eq "gates"} {
      regexp {^(ICGx\d+)(_.*)$} [[$inst getMaster] getName] -> size flavor
      set next [lindex $clock_branch_sizes [expr {[lsearch $clock_branch_sizes $size] + 1}]]
      if {$next ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $next$flavor]
        incr sized
        set changed 1
      }
    }
  }
  if {!$changed} break
}
puts "cts: trunk balanced with $kept delay buffers and $sized gate sizes"
