# Post-route ECO: repaired cells legalized and their nets routed again

source flow/open.tcl
read_db $::env(ECO_DB)
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
# the stage whose reports the session writes
set stage $::env(ECO_STAGE)

# A cell's footprint is its master without the threshold-voltage suffix: the kit's flavours of a cell
# share their size and pins, so a swap of threshold voltage alone changes no wire.
proc footprint {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}
}

# what a net connects, and where
proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,],[$inst getOrient]/[footprint $inst]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Read the cells as placed and the nets as routed before the repair from the round's source database, in
# a database of its own beside this one, because the repair sessions wrote over this one.
set earlier [odb::dbDatabase_create]
odb::read_db $earlier $::env(ECO_SOURCE_DB)
set before [dict create]
set shapes [dict create]
foreach inst [[[$earlier getChip] getBlock] getInsts] {
  dict set before [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
}
foreach net [[[$earlier getChip] getBlock] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set shapes [$net getName] [net_shape $net]
}
odb::dbDatabase_destroy $earlier

# Hold every unchanged cell in place, so that legalization moves only new and resized cells.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    if {[dict get $before $name] eq [list [footprint $inst] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}

# Route every signal net again (eco_reroute "all"), the clock nets with their rules as in the first route
if {$eco_reroute eq "all"} {
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco route: the wires of $rerouted nets taken off"
  global_route -congestion_report_file $out/reports/${stage}_congestion.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/reports/${stage}_route_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins]} {
      error "eco: detailed route found no access point on [lmap {- pin} $pins {set pin}] with every net routed afresh"
    }
    error "eco: detailed route failed: $message"
  }
  write_db $::env(ECO_OUT)
  exit
}

# legalize the new and resized cells
detailed_placement
set placed [llength [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Take the wires off the nets whose pins changed or moved, and off the nets that the repair left without
# wires (a move that the resizer tried and undid destroys them). A session that goes on from a stopped one
# routes only the nets without wires.
set resume [expr {$::env(ECO_DB) eq $::env(ECO_OUT)}]
set changed 0
set added 0
set bare 0
set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {$resume} {
    if {[$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    incr bare
  } elseif {![dict exists $shapes $name]} {
    incr added
  } elseif {[dict get $shapes $name] ne [net_shape $net]} {
    incr changed
  } elseif {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr bare
  } else {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed $net
}
set new_cells [llength [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]]
puts "eco route: $new_cells new cells, $placed cells legalized, $changed nets changed, $added new nets,\
  $bare nets left without wires"

# Take the non-default rules off the clock nets, which are not routed again. With them, the detailed router
# reads the clock wires as they were routed as spacing violations to the supply rails at clock pins: 74 on a
# routed tile, unchanged, and in a tile test round 806 violations after the first pass against 739 without
# them (M1 and M2 spacing), which the passes that route only the changed nets cannot clear.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route the nets without wires globally. On a routed database the global router routes only those, counts
# every wire in place as a blockage, and leaves the guides of the other nets as the first route wrote them.
# (global_route -start_incremental before legalization routed only the nets whose pins moved in this session,
# and left 80 of the 493 changed nets of a tile test on the guides of their old pins.)
proc guides {net} {
  lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set kept [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set kept $net [guides $net]
  }
}
global_route -congestion_report_file $out/reports/${stage}_congestion.rpt
dict for {net boxes} $kept {
  if {[guides $net] ne $boxes} {
    error "eco: the global route changed the guides of [$net getName], which kept its wires"
  }
}
puts "eco route: [llength $routed] nets routed globally, [dict size $kept] nets keep their wires and guides"

# Route in detail. Where the router stops on a pin without an access point (DRT-1231), take the wires off
# that pin's net, write the database and leave the rest to a new session, which routes the nets without
# wires. On top-r10b a new session with that net unrouted passed the point where the first one stopped.
proc route_step {step args} {
  global block out stage
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/reports/${stage}_route_drc.rpt -verbose 1 {*}$args} message]
  set text [utl::teeStringEnd]
  set counts [lmap {- count} [regexp -all -inline {Number of violations = (\d+)} $text] {set count}]
  puts "eco route: $step, [expr {[clock seconds] - $start}] s, violations after each pass: $counts"
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  foreach {- pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: detailed route found no access point on $pin, which is on no net"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco route: stopped in the $step step on DRT-1231 at $pin; the wires of [[$iterm getNet] getName] taken off"
  }
  write_db $::env(ECO_OUT)
  exit
}

# Route the nets without wires first, in the router's first two passes. While other nets have wires, those
# passes route only the nets without them and take up no other wire. The third pass can take up an untouched
# net and stop on one of its pins (DRT-1231, on top-r8 and in a tile test each time at the start of the third
# pass), so the changed nets' routes are written before it, and a retry starts from them.
route_step "changed nets" -droute_end_iter 1

# Check the access points that the router wrote for every signal pin of a standard cell, and take the wires
# off the nets of pins without one, so that the next step routes them in its first passes rather than
# stopping on them. Macro pins keep no such points, and on top-r10 the check took 4,678 nets to the SRAMs
# and tiles.
set blind {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$iterm getPrefAccessPoints]]} continue
    if {$net ni $blind} {
      lappend blind $net
    }
    puts "eco route: no access point on [$inst getName]/[[$iterm getMTerm] getName]"
  }
}
foreach net $blind {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco route: [llength $blind] nets with a pin without an access point, their wires taken off"

# Route the nets taken off above, where there are any, and leave the remaining violations to the clean-up
# session that follows. More passes in this session did not lower the count: top-r11 held 185 from its
# fifth pass to its ninth (1,655 s), top-r12 went from 71 to 142 and back to 71 in six passes (1,998 s),
# and the clean-up session took both to none in about ten minutes. The router keeps the last pass that the
# step before set, so the step names it again; it ends after five passes.
if {[llength $blind]} {
  route_step "violations" -droute_end_iter 5
} else {
  puts "eco route: no net without wires; the violations are left to the clean-up session"
}

write_db $::env(ECO_OUT)
