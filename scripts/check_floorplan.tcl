# Floorplan and scan check

source flow/platform.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$::env(DESIGN).tcl"}]
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {item ok message} {
  global failures
  if {$ok} {
    puts "check $item: pass, $message"
  } else {
    puts "check $item: FAIL, $message"
    incr failures
  }
}

# targets of the specification for each level
set targets {
  ssfe_tile {utilization 0.58 aspect 1.6 pin_edge north pin_layers {M3 M5} routing M6 supply M6 chains 4 chain_max 1200 spread 1}
  samosa_det {routing M7 supply M9 chains 48 chain_max 1200 channel_max_um 10
    pin_sides {vec_* west rmat_* west llr_* east reg_* south clk_reg south rst_reg_n south scan_* south clk south rst_n south}}
}
set target [dict get $targets $design]

# hold the settings to the targets
result settings [expr {$max_routing_layer eq [dict get $target routing] && $max_clock_routing_layer eq [dict get $target routing] \
  && $scan_chains == [dict get $target chains]}] \
  "routing to $max_routing_layer (clock $max_clock_routing_layer), $scan_chains chains"

# utilization of the synthesized cells, which keep the source type of the netlist
set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / $micron / $micron}]
set cell_um2 0
foreach inst [$block getInsts] {
  if {[$inst getSourceType] eq "NONE" && ![[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set cell_um2 [expr {$cell_um2 + [$master getWidth] * [$master getHeight] / $micron / $micron}]
  }
}
if {[dict exists $target utilization]} {
  set goal [dict get $target utilization]
  set measured [expr {$cell_um2 / $core_um2}]
  result utilization [expr {abs($measured - $goal) <= 0.02 && $utilization == $goal}] \
    [format "%.1f%% of %.1f um2 core from synthesized cells, target %.0f%% within 2 points, setting %.0f%%" \
      [expr {100 * $measured}] $core_um2 [expr {100 * $goal}] [expr {100 * $utilization}]]
  set ratio [expr {[$core dx] / double([$core dy])}]
  result aspect [expr {abs($ratio - [dict get $target aspect]) <= 0.05}] [format "core %.2f:1" $ratio]
}

# pins on the pin edge and layers, in the order of the hand-off file
set die [$block getDieArea]
set placed {}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "[$bterm getName] ([llength $pins] pins)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" \
    : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {[dict exists $target pin_edge]} {
    set wanted [dict get $target pin_edge]
    set ok [expr {$layer in [dict get $target pin_layers]}]
  } else {
    set wanted inside
    dict for {pattern side} [dict get $target pin_sides] {
      if {[string match $pattern [$bterm getName]]} {
        set wanted $side
        break
      }
    }
    set ok 1
  }
  if {$edge ne $wanted || !$ok} {
    lappend misplaced "[$bterm getName] ($layer on $edge, planned $wanted)"
  }
  lappend placed [list [$box xMin] [$bterm getName]]
}
result pins [expr {![llength $misplaced]}] \
  "[llength $placed] ports, [llength $misplaced] off the edge or layers: [lrange $misplaced 0 4]"
if {[info exists ::env(PINS)]} {
  set stream [open $::env(PINS)]
  set expected {}
  foreach line [split [read $stream] \n] {
    if {[string match #* $line] || $line eq ""} continue
    lappend expected [lindex $line 1]
  }
  close $stream
  set actual [lmap item [lsort -integer -index 0 $placed] {lindex $item 1}]
  set first [lsearch -exact -not [lmap a $actual b $expected {expr {$a eq $b}}] 1]
  result pin_order [expr {$actual eq $expected}] \
    "order against $::env(PINS) [expr {$first < 0 ? "matches" : "differs first at [lindex $actual $first]"}]"
}

# layers of pins and supply wires
set routing_level [[$tech findLayer [dict get $target routing]] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $routing_level}]
      if {$level > $limit} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
        lappend high [$net getName]
      }
    }
  }
}
result layers [expr {![llength $high]}] \
  "signal pins up to [dict get $target routing], supply up to [dict get $target supply], [llength [lsort -unique $high]] above: [lrange [lsort -unique $high] 0 4]"

# macros: orientation and keep-outs
set turned {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set orient [$inst getOrient]
  if {[regexp {g_half\\?\[(\d)\\?\]} $name -> half]} {
    set wanted [expr {$half == 0 ? "MY" : "R0"}]
  } elseif {[regexp {g_tile\\?\[(\d+)\\?\]} $name -> tile]} {
    set tiles [llength [lmap other [$block getInsts] {expr {[[$other getMaster] getName] eq "ssfe_tile" ? 1 : [continue]}}]]
    set wanted [expr {$tile < $tiles / 2 ? "R0" : "MX"}]
  } else {
    set wanted unplanned
  }
  if {$orient ne $wanted} {
    lappend turned "$name $orient, planned $wanted"
  }
  incr macro_count
}
if {$macro_count} {
  result macro_orient [expr {![llength $turned]}] "$macro_count macros, [llength $turned] turned: [lrange $turned 0 3]"
}

# channels between neighbouring macros, east to west
if {[dict exists $target channel_max_um]} {
  set wide {}
  set widest 0
  set boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  foreach box $boxes {
    set gap ""
    foreach other $boxes {
      if {[$other xMin] < [$box xMax] || [$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
      set width [expr {([$other xMin] - [$box xMax]) / $micron}]
      if {$gap eq "" || $width < $gap} {
        set gap $width
      }
    }
    if {$gap ne ""} {
      set widest [expr {max($widest, $gap)}]
      if {$gap > [dict get $target channel_max_um]} {
        lappend wide [format "%.3f um east of %.1f, %.1f" $gap [expr {[$box xMax] / $micron}] [expr {[$box yMin] / $micron}]]
      }
    }
  }
  result channels [expr {![llength $wide]}] [format "widest %.3f um, target %g um, %d wider: %s" $widest \
    [dict get $target channel_max_um] [llength $wide] [lrange $wide 0 3]]
}

set halo [expr {round($macro_halo_um * $micron)}]
set intruders 0
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
if {[llength $macros]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach macro $macros {
      if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo \
        && [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
        incr intruders
      }
    }
  }
}
result keepouts [expr {$intruders == 0}] "[llength $macros] macros, $intruders cells within $macro_halo_um um of one"

# trace each chain from scan_in through SI and QN, across buffers and through the tiles' own chains
proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[buffer_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[llength $driver] != 1} {
      return ""
    }
    set inst [[lindex $driver 0] getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}
set tile_lengths {}
if {[info exists tile_chains]} {
  set stream [open $tile_chains]
  foreach line [split [read $stream] \n] {
    if {[string match #* $line] || $line eq ""} continue
    dict set tile_lengths [lindex $line 0] [lindex $line 1]
  }
  close $stream
}
set chained {}
set lengths {}
set broken {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set domains {}
  while 1 {
    set next {}
    foreach load [buffer_loads $net] {
      if {[string match *BTerm* $load]} {
        if {[string match scan_out* [$load getName]]} {
          lappend next $load
        }
      } elseif {[[$load getMTerm] getName] eq "SI" || [string match scan_in* [[$load getMTerm] getName]]} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      lappend broken "chain $chain after $length flops reaches [llength $next] scan inputs"
      break
    }
    if {[string match *BTerm* $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends on [$next getName]"
      }
      break
    }
    set inst [$next getInst]
    set pin [[$next getMTerm] getName]
    if {[dict exists $chained [$inst getName]/$pin]} {
      lappend broken "chain $chain loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName]/$pin $chain
    if {$pin eq "SI"} {
      incr length
      set last [$inst getName]
      dict set domains [clock_root [$inst findITerm CLK]] 1
      set net [[$inst findITerm QN] getNet]
    } else {
      regexp {\[(\d+)\]} $pin -> bit
      incr length [dict get $tile_lengths $bit]
      set last ""
      dict set domains [clock_root [$inst findITerm clk]] 1
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    }
    if {$net eq "NULL"} {
      lappend broken "chain $chain stops at [$inst getName]"
      break
    }
  }
  if {[dict size $domains] > 1} {
    lappend broken "chain $chain mixes [dict keys $domains]"
  }
  if {[string match {*stage\\\[0\\\]_reg} $last]} {
    lappend broken "chain $chain ends on synchronizer stage $last"
  }
  lappend lengths $length
}
set plain 0
set unchained 0
set enable_fault 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  }
  if {[string match SDF* $master]} {
    if {![dict exists $chained [$inst getName]/SI]} {
      incr unchained
    }
    set enable [[$inst findITerm SE] getNet]
    while {$enable ne "NULL" && ![llength [$enable getBTerms]]} {
      set driver [lmap iterm [$enable getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $driver] != 1 || ![string match BUF* [[[lindex $driver 0] getMaster] getName]]} {
        set enable NULL
        break
      }
      set enable [[[lindex $driver 0] findITerm A] getNet]
    }
    if {$enable eq "NULL" || [[lindex [$enable getBTerms] 0] getName] ne $scan_enable_port} {
      incr enable_fault
    }
  }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
set spread_max [expr {[dict exists $target spread] ? [dict get $target spread] : 1200}]
result chains [expr {![llength $broken] && $plain == 0 && $unchained == 0 && $spread <= $spread_max \
  && [tcl::mathfunc::max 0 {*}$lengths] <= [dict get $target chain_max]}] \
  "lengths $lengths, $plain flops without scan, $unchained scan flops off the chains, [lrange $broken 0 3]"
result scan_enable [expr {$enable_fault == 0}] "$enable_fault scan flops whose SE does not reach $scan_enable_port"

# hold the SLVT share of the logic cells under the specification's quarter
set by_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] \
    || [string match DECAP* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr by_vt $vt
  }
}
set cells [tcl::mathop::+ 0 {*}[dict values $by_vt]]
set slvt [expr {[dict exists $by_vt SL] ? [dict get $by_vt SL] : 0}]
result vt [expr {$cells > 0 && $slvt <= 0.25 * $cells}] \
  [format "%d cells, SLVT %.1f%%, LVT %d, RVT %d" $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}] \
    [expr {[dict exists $by_vt L] ? [dict get $by_vt L] : 0}] [expr {[dict exists $by_vt R] ? [dict get $by_vt R] : 0}]]

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
