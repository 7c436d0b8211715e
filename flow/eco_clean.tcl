# Post-route ECO: nets left in violation routed again

source flow/open.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
# the stage whose reports the session writes
set stage $::env(ECO_STAGE)

# take the non-default rules off the clock nets, as the routing session does
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# take the wires off the signal nets named in the router's report and route them again, up to three times
set report $out/reports/${stage}_route_drc.rpt
for {set try 1} {1} {incr try} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count [regexp -all {violation type} $text]
  if {!$count || $try > 3} {
    break
  }
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && $net ni $nets} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    break
  }
  puts "eco clean: $count violations, the wires of [llength $nets] nets taken off"
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # A pin without an access point stops the router (DRT-1231, on top-r8 at the start of a third pass):
  # take that pin's net off too and try again.
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} continue
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins] || $try == 3} {
    error "eco clean: detailed route failed: $message"
  }
  foreach {- pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco clean: no access point on $pin, which is on no net"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco clean: no access point on $pin; the wires of [[$iterm getNet] getName] taken off"
  }
}
puts "eco clean: $count violations left"
check_antennas -report_file $out/reports/${stage}_antenna.rpt
write_db $::env(ECO_DB)
