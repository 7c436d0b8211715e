# Post-route ECO: repair in one mode

source flow/eco_mode.tcl
source flow/setup_repair.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# balance the tile taps in the first round, ahead of the repairs that follow them
set round $::env(ECO_ROUND)
if {$mode eq "func" && $round == 1 && [info exists eco_tile_balance_ps]} {
  source scripts/tile_balance.tcl
}

# Hold the clock tree as built: the clock nets and the cells that drive them stay as they are, and the
# registers keep their size (a threshold-voltage swap keeps the footprint), so that no clock wire is
# routed again. (In a tile test that let repair touch them, the router left 103 violations after 64
# passes, mostly spacing between clock nets and the supply rails at clock pins. Holding the registers
# themselves do-not-touch stopped hold repair, RSZ-3009 on a register's output.)
set frozen {}
set sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend frozen $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend frozen $inst
      }
    } else {
      lappend sinks $inst
    }
  }
}
set sizes {}
foreach inst $sinks {
  if {[$inst isDoNotTouch]} continue
  if {[regexp {^(\w+?)(x\w+?)_(ASAP7_\w+)_\w+$} [[$inst getMaster] getName] -> family size kit]} {
    dict lappend sizes "$family $kit" $size
  }
}
dict for {key present} $sizes {
  lassign $key family kit
  foreach other [get_lib_cells -quiet */${family}x*_${kit}_*] {
    regexp {^\w+?(x\w+?)_ASAP7} [get_property $other name] -> size
    if {$size ni $present} {
      set_dont_use $other
    }
  }
}

# Route globally, then annotate. The resizer builds buffered nets on the global route (without one it
# crashed in getPinGridPositions). Routed after the SPEF was read, a database that an earlier mode had
# repaired lost most of its annotation (shift hold -4.2 ps in place of +3.5 ps on a tile).
global_route
global_route -start_incremental
annotate

# repair what the mode misses, setup in the functional mode only
puts "eco repair $mode: $::env(ECO_FOUND)"
# Repair slew with a margin, because the nets that the round changes are routed again. On top-r7 the 190
# pins that a plain repair mended were back to 10, up to 14% over the limit, after the round's routing.
# The clock gates are freed meanwhile, because repair_design stops (RSZ-3006) where it would buffer a net
# ahead of a do-not-touch gate's enable. Their clock nets stay held.
if {"electrical" in $::env(ECO_FOUND)} {
  set gates [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]] \
    && $inst in $frozen ? $inst : [continue]}}]
  foreach inst $gates {
    $inst setDoNotTouch 0
  }
  repair_design -slew_margin 15
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
}

# An input port whose net still breaks the slew limit after that repair gets a buffer where its route
# first reaches a row, in a later round of the functional mode. repair_design plans buffers on the straight
# line between the pins, and a pin on the die's edge over a macro has none there: the route goes round
# the macro through a channel. top-r13's first round left four register-port inputs, whose pins lie on
# the south edge over a tile, at up to 376 ps against 320 ps after its clean-up route took them further
# round, and its second round's repair_design left them as they were. The buffer goes to the end of
# the channel beside that macro nearer the pin, on the side of the port's load, so that the port drives
# the way through the channel and the buffer the rest. The shift mode shares these ports and their nets.
proc port_slew_buffers {} {
  global block out port_buffer macro_halo_um
  report_check_types -max_slew -violators > $out/reports/eco_port_slew.rpt
  set stream [open $out/reports/eco_port_slew.rpt]
  set text [read $stream]
  close $stream
  set die [$block getDieArea]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  set dbu [$block getDbUnitsPerMicron]
  set done {}
  foreach {- pin} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net in $done || [llength [$net getBTerms]] != 1} continue
    set bterm [lindex [$net getBTerms] 0]
    if {[$bterm getIoType] ne "INPUT" || [$net getITermCount] != 1} continue
    lappend done $net
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [[$iterm getInst] getLocation] lx ly
    # the macro that the straight way from the pin's edge to the load crosses last
    set vertical [expr {min($py - [$die yMin], [$die yMax] - $py) <= min($px - [$die xMin], [$die xMax] - $px)}]
    set found ""
    foreach macro $macros {
      if {$vertical} {
        set across [expr {[$macro xMin] < $px && $px < [$macro xMax] && [$macro yMax] > min($py, $ly) && [$macro yMin] < max($py, $ly)}]
        set reach [expr {abs(($ly > $py ? [$macro yMax] : [$macro yMin]) - $py)}]
      } else {
        set across [expr {[$macro yMin] < $py && $py < [$macro yMax] && [$macro xMax] > min($px, $lx) && [$macro xMin] < max($px, $lx)}]
        set reach [expr {abs(($lx > $px ? [$macro xMax] : [$macro xMin]) - $px)}]
      }
      if {$across && ($found eq "" || $reach > [lindex $found 0])} {
        set found [list $reach $macro]
      }
    }
    set step [expr {round(($macro_halo_um + 0.5) * $dbu)}]
    if {$found eq ""} {
      set x [expr {($px + $lx) / 2}]
      set y [expr {($py + $ly) / 2}]
    } else {
      set macro [lindex $found 1]
      if {$vertical} {
        set x [expr {$px - [$macro xMin] <= [$macro xMax] - $px ? [$macro xMin] - $step : [$macro xMax] + $step}]
        set y [expr {$ly > $py ? [$macro yMax] + $step : [$macro yMin] - $step}]
      } else {
        set y [expr {$py - [$macro yMin] <= [$macro yMax] - $py ? [$macro yMin] - $step : [$macro yMax] + $step}]
        set x [expr {$lx > $px ? [$macro xMax] + $step : [$macro xMin] - $step}]
      }
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    insert_buffer -net [get_nets -of_objects [get_pins $pin]] -buffer_cell $port_buffer -location $location \
      -buffer_name eco_port_buffer -net_name eco_port_net
    puts "eco repair: port [$bterm getName] over the slew limit at $pin, a buffer at $location um"
  }
  puts "eco repair: [llength $done] input port nets given a buffer"
}
if {$round > 1 && $mode eq "func" && "electrical" in $::env(ECO_FOUND)} {
  port_slew_buffers
}
# Repair setup by threshold-voltage swaps first, which keep every cell's footprint and wire, and then by
# sizing and pin swaps. A clone or a new buffer is placed by legalization and routed afresh, and on top-r7
# a cloned buffer that read -2.0 ps at the repair put a register's output on a 12.6 fF net after routing
# (setup -44.2 ps before the round, -93.0 ps after).
# A later round mends only what the round before left, with the smaller margins of a round that routes a
# few nets, so that it disturbs little of the routing that met its margins.
set setup_margin [expr {$round == 1 ? $eco_setup_margin_ps : $eco_later_setup_margin_ps}]
set hold_margin [expr {$round == 1 ? $eco_hold_margin_ps : $eco_later_hold_margin_ps}]
if {$mode eq "func" && ($round == 1 || "setup" in $::env(ECO_FOUND))} {
  repair_setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap
  repair_setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal
}
# A later round repairs hold where it finds a miss, and after its own setup repair, whose threshold-voltage
# swaps speed up the short paths through the same cells too.
set setup_repaired [expr {$mode eq "func" && "setup" in $::env(ECO_FOUND)}]
if {$round == 1 || "hold" in $::env(ECO_FOUND) || $setup_repaired} {
  repair_timing -hold -hold_margin $hold_margin
}

# release the clock tree and write the repaired database, placed but not yet legal
foreach object $frozen {
  $object setDoNotTouch 0
}
write_db $::env(ECO_OUT)
