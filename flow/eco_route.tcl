# Post-route ECO: repaired cells legalized and their nets routed again

source flow/open.tcl
read_db $::env(ECO_DB)
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set block [ord::get_db_block]

# what a net connects, and where
proc net_shape {net} {
  set pins {}
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    # a clock net's sinks may change threshold voltage, which keeps their footprint and pins
    set master [expr {$clock ? "" : [[$inst getMaster] getName]}]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/$master"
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
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [[[$earlier getChip] getBlock] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set shapes [$net getName] [net_shape $net]
}
odb::dbDatabase_destroy $earlier

# Take the non-default rules off the clock nets, which are not routed again. With them, the detailed router
# read the clock wires as they were routed as 74 spacing violations to the supply rails at clock pins
# (a routed tile, unchanged), and 0 without them.
# Where every net is routed again, the clock nets keep their rules, as in the first detailed route.
if {$eco_reroute ne "all"} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# Hold every unchanged cell in place, so that legalization moves only new and resized cells.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Take the wires off the nets whose pins changed or moved (eco_reroute "changed"), or off every signal net
# (eco_reroute "all"), and route them again in detail on the new guides.
set changed 0
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set reroute [expr {$eco_reroute eq "all"}]
  if {![dict exists $shapes $name]} {
    incr added
    set reroute 1
  } elseif {[dict get $shapes $name] ne [net_shape $net]} {
    incr changed
    set reroute 1
  }
  set wire [$net getWire]
  if {$reroute && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {incr new_cells}
}
puts "eco route: $new_cells new cells, $changed nets changed, $added new nets"

# Route every net globally on the legalized netlist, so that each has a guide. Before legalization, the
# top's repair cells over the tiles' obstructions left global routing congested (GRT-0116).
global_route -congestion_report_file $out/reports/11_eco_congestion.rpt

# Route in detail. The router can stop with DRT-1231 on a pin without an access point, on a net that the
# ECO did not touch: take that net's wires off too and route again, up to ten times (only when the wires of
# unchanged nets stay).
for {set try 1} {1} {incr try} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/reports/11_eco_route_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  # With every wire taken off there is nothing left to take off: stop at once.
  if {$eco_reroute eq "all"} {
    error "eco: detailed route found no access point on [lmap {- pin} $pins {set pin}] with every net routed afresh"
  }
  if {$try == 10} {
    error "eco: detailed route still failing after ten tries"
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
    puts "eco route: no access point on $pin; the wires of [[$iterm getNet] getName] taken off, routing again"
  }
}

write_db $::env(ECO_OUT)
