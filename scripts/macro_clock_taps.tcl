# Macro clock taps

# Connect each macro clock pin that was held off the tree to the nearest leaf net, so that the macro is
# clocked with the registers around it and not ahead of them on a tree of its own.
set block [ord::get_db_block]

# tell whether a clock buffer lies behind a clock gate
proc gated {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {![llength $driver]} {
      return 0
    }
    set inst [lindex $driver 0]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    if {[$inst findITerm A] eq "NULL"} {
      return 0
    }
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [gated $inst]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set sinks [lmap iterm [$net getITerms] {expr {[string match SDF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
  if {[llength $sinks]} {
    set box [$inst getBBox]
    lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
  }
}
if {![llength $leaves]} {
  error "macro clock taps: the tree has no leaf buffers"
}
foreach held $held_clock_pins {
  lassign $held iterm
  set box [[$iterm getInst] getBBox]
  set best ""
  set distance 0
  foreach leaf $leaves {
    lassign $leaf x y leaf_net
    set d [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$best eq "" || $d < $distance} {
      set best $leaf_net
      set distance $d
    }
  }
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName] clocked from [$best getName]"
}
