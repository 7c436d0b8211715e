# Macro clock taps

# Move each held macro clock pin from the clock root to the nearest leaf net of the tree, so that the
# macro is clocked with the registers around it and not ahead of them.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[$inst getSourceType] ne "TIMING" || ![string match clkbuf* [$inst getName]]} continue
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
  lassign $held iterm net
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
  $iterm disconnect
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName] clocked from [$best getName]"
}
