# Layout boxes for a picture

read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set stream [open $::env(BOXES) w]

# write one line per object: kind and box in um
proc box_line {stream kind box} {
  global micron
  puts $stream [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
box_line $stream die [$block getDieArea]
box_line $stream core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[$inst getSourceType] eq "TIMING"} {
    set kind repair
  } else {
    set kind logic
  }
  box_line $stream $kind [$inst getBBox]
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M5 M6 M7 M8 M9}} {
        box_line $stream strap_[[$box getTechLayer] getName] $box
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      box_line $stream pin $box
    }
  }
}
close $stream
