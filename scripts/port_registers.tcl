# Port registers beside their pins

# Fix every register that takes an input port or drives an output port, through buffers and inverters
# alone, in the core just inside its pin (scan ports aside, whose flops stay with their chains), and
# past any macro and its halo on the way in. Global placement then draws their logic to them, and the
# place stage releases them for legalization, so the port paths keep their budgets and the port
# registers stay near one clock arrival.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round($port_register_inset_um * $micron)}]
set halo [expr {round($macro_halo_um * $micron)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]

# find the flops reached from a net through buffers and inverters, forward or backward, and forward also
# through one gate whose only load is a flop's D (the load-enable mux in front of a port register)
proc port_flops {net forward} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq ($forward ? "D" : "QN")} {
          lappend found $inst
        }
      } elseif {[regexp {^(BUF|INV)x} $master]} {
        set pin [expr {$forward ? "Y" : "A"}]
        set next [[$inst findITerm $pin] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {$forward} {
        set output [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? [$term getNet] : [continue]}}]
        if {[llength $output] != 1 || [lindex $output 0] eq "NULL"} continue
        set loads [lmap term [[lindex $output 0] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D" \
          && [string match SDFH* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          lappend found [[lindex $loads 0] getInst]
        }
      }
    }
  }
  return $found
}

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" || [string match scan_* [$bterm getName]]} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} continue
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # step in from the pin's edge, then past any macro in the way
  set dx 0
  set dy 0
  if {$x <= [$core xMin]} {
    set x [expr {[$core xMin] + $inset}]
    set dx 1
  } elseif {$x >= [$core xMax]} {
    set x [expr {[$core xMax] - $inset}]
    set dx -1
  } elseif {$y <= [$core yMin]} {
    set y [expr {[$core yMin] + $inset}]
    set dy 1
  } else {
    set y [expr {[$core yMax] - $inset}]
    set dy -1
  }
  foreach macro $macros {
    if {$x > [$macro xMin] - $halo && $x < [$macro xMax] + $halo && $y > [$macro yMin] - $halo && $y < [$macro yMax] + $halo} {
      if {$dy > 0} {
        set y [expr {[$macro yMax] + $halo + $inset}]
      } elseif {$dy < 0} {
        set y [expr {[$macro yMin] - $halo - $inset}]
      } elseif {$dx > 0} {
        set x [expr {[$macro xMax] + $halo + $inset}]
      } else {
        set x [expr {[$macro xMin] - $halo - $inset}]
      }
    }
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  foreach inst [port_flops [$bterm getNet] $forward] {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr moved
  }
}
puts "port registers: $moved fixed beside their pins"
