# Clock trunk balance

# read the tile's own insertion delay at a corner from its timing view, midway between early and late
proc block_latency {view_corner} {
  global block_views
  set stream [open [string map [list CORNER $view_corner] [lindex $block_views 0]]]
  set text [read $stream]
  close $stream
  set times {}
  foreach side {min max} {
    set pattern ${side}_clock_tree_path
    append pattern {;\s*cell_rise\(scalar\)\s*.\s*values\("([-\d.]+)"\)}
    if {![regexp $pattern $text -> time]} {
      error "clock balance: no ${side}_clock_tree_path in the $view_corner view"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# find the tap that a register's clock comes through
proc tap_of {iterm} {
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
    if {[regexp {^clock_(gates|registers)_\d+$} [$driver getName] -> side]} {
      return $side
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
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

# sort the core clock's registers by the tap that feeds them
set tapped {gates {} registers {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match SDF* [$master getName]]} continue
  set side [tap_of [$inst findITerm CLK]]
  if {$side ne ""} {
    dict lappend tapped $side [get_pins [$inst getName]/CLK]
  }
}
set tile_pins [lmap held $trunk_clock_pins {get_pins [[[lindex $held 0] getInst] getName]/clk}]
set untapped [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] \
  && [tap_of [$inst findITerm CLK]] eq "" ? [$inst getName] : [continue]}}]
puts "cts: [llength [dict get $tapped gates]] gated and [llength [dict get $tapped registers]] free registers, [llength $untapped] on no tap ([lrange $untapped 0 2])"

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

# put a delay buffer in front of one kind of tap in every column
proc delay_taps {kind} {
  global trunk_delay_cell delays
  set block [ord::get_db_block]
  foreach name [lmap inst [$block getInsts] {expr {[string match clock_${kind}_* [$inst getName]] ? [$inst getName] : [continue]}}] {
    set input [[$block findInst $name] findITerm A]
    if {[dict exists $delays $name]} {
      set input [[$block findInst [dict get $delays $name]] findITerm A]
    }
    set box [[$input getInst] getBBox]
    set delay clock_delay_[incr ::delay_count]
    set net [trunk_buffer $delay $trunk_delay_cell [$box xMin] [$box yMin] [$input getNet]]
    $input connect $net
    dict set delays $name $delay
  }
}

# the registers behind a clock gate, through the buffers of its tree
proc branch_sinks {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master]} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

# Balance each gated branch against the mean of all registers. The trunk balance above matches only the
# means, and the branches behind the gates spread about it (top-r4: 490 to 707 ps at SS). A late branch's
# gate is sized up while that brings its registers closer to the mean; an early branch gets delay buffers
# ahead of the gate's clock pin, as many as the gap needs at clock_branch_step_ps a buffer.
proc balance_branches {} {
  global corner trunk_tolerance_ps trunk_delay_cell clock_branch_step_ps clock_branch_sizes delay_count
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pins [branch_sinks $inst]
      if {[llength $pins]} {
        dict set branches [$inst getName] $pins
      }
    }
  }
  set sized 0
  set delayed 0
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set target [mean_clock_arrival clk $corner]
    set offsets {}
    dict for {name pins} $branches {
      dict set offsets $name [expr {[mean_arrival $pins] - $target}]
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $offsets]] - [tcl::mathfunc::min {*}[dict values $offsets]]}]
    puts [format "cts: branches round %d, mean %.1f ps, %d branches spread over %.1f ps, %d sized, %d delayed" \
      $round $target [dict size $branches] $spread $sized $delayed]
    set changed 0
    dict for {name offset} $offsets {
      set gate [$block findInst $name]
      if {$offset > $trunk_tolerance_ps} {
        # a late branch: the next larger gate, up to the largest
        set master [[$gate getMaster] getName]
        regexp {^(ICGx\d+)(_.*)$} $master -> size flavor
        set next [lindex $clock_branch_sizes [expr {[lsearch $clock_branch_sizes $size] + 1}]]
        if {$next ne ""} {
          $gate swapMaster [[ord::get_db] findMaster $next$flavor]
          incr sized
          set changed 1
        }
      } elseif {$offset < -$trunk_tolerance_ps} {
        # an early branch: delay buffers ahead of the gate
        set count [expr {max(1, int(round(-$offset / $clock_branch_step_ps)))}]
        set input [$gate findITerm CLK]
        set box [$gate getBBox]
        for {set i 0} {$i < $count} {incr i} {
          set net [trunk_buffer clock_delay_[incr delay_count] $trunk_delay_cell [$box xMin] [$box yMin] [$input getNet]]
          $input connect $net
        }
        incr delayed $count
        set changed 1
      }
    }
    if {!$changed} break
  }
}

# give the free registers the gated registers' arrival, then (with clock_branch_balance) each gated branch
# the mean of all registers and the free ones the gated ones' again, then the tiles' registers the top's
set delays {}
set delay_count 0
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach step [expr {$clock_branch_balance ? {free branches free tiles} : {free tiles}}] {
  if {$step eq "branches"} {
    balance_branches
    continue
  }
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set gated [mean_arrival [dict get $tapped gates]]
    set free [mean_arrival [dict get $tapped registers]]
    set top [mean_clock_arrival clk $corner]
    set tiles [expr {[mean_arrival $tile_pins] + [block_latency $corner]}]
    puts [format "cts: %s round %d, gated %.1f ps, free %.1f ps, top %.1f ps, tiles %.1f ps" $step $round $gated $free $top $tiles]
    set offset [expr {$step eq "free" ? $free - $gated : $tiles - $top}]
    if {$round && ($offset > 0) != ($last > 0) || abs($offset) <= $trunk_tolerance_ps} break
    set last $offset
    if {$step eq "free"} {
      delay_taps [expr {$offset > 0 ? "gates" : "registers"}]
    } elseif {$offset < 0} {
      delay_taps tiles
    } else {
      delay_taps gates
      delay_taps registers
    }
  }
}
puts "cts: trunk balanced with $delay_count delay buffers"
