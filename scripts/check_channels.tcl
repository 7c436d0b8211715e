# Top channel check

set limit_um 10.0
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/samosa_det/7_place.odb"}]

proc verdict {reason} {
  if {$reason eq ""} {
    puts "CHECK channels PASS"
    exit 0
  }
  puts "CHECK channels FAIL $reason"
  exit 1
}

if {![file exists $odb]} {
  verdict "missing $odb"
}
puts "channels: reading $odb"
if {[catch {read_db $odb} message]} {
  verdict "cannot read $odb: $message"
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

# collect the placed macros and the spine's placed logic cells
set tiles {}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set status [$inst getPlacementStatus]
  if {$status in {NONE UNPLACED}} {
    if {[$master isBlock]} {
      verdict "macro [$inst getName] is not placed"
    }
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master isBlock]} {
    lappend macros [list [$inst getName] {*}$corners]
    if {[$master getName] eq "ssfe_tile"} {
      lappend tiles [list [$inst getName] {*}$corners]
    }
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend cells $corners
  }
}
if {[llength $tiles] < 2} {
  verdict "[llength $tiles] tiles in $odb"
}
if {![llength $cells]} {
  verdict "no placed standard cells in $odb"
}
puts "channels: [llength $tiles] tiles, [llength $macros] macros, [llength $cells] placed cells"

# measure each macro's gap to its east neighbour among macros beside it
set failures {}
set widest 0
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1
  set gap ""
  set neighbour ""
  foreach other $macros {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$ox0 <= $x0 || $oy1 <= $y0 || $oy0 >= $y1} continue
    if {$gap eq "" || $ox0 - $x1 < $gap} {
      set gap [expr {$ox0 - $x1}]
      set neighbour $other_name
    }
  }
  if {$gap eq ""} continue
  set width [expr {$gap / $micron}]
  set widest [expr {max($widest, $width)}]
  puts [format "channels: %.3f um between %s and %s" $width $name $neighbour]
  if {$width > $limit_um} {
    lappend failures [format "%s to %s %.3f um" $name $neighbour $width]
  }
}

# measure the band between each tile's pin edge and the nearest spine cell above or below it
set widest_spine 0
foreach tile $tiles {
  lassign $tile name x0 y0 x1 y1
  set toward_north [expr {($y0 + $y1) / 2.0 < $middle_y}]
  set gap ""
  foreach cell $cells {
    lassign $cell cx0 cy0 cx1 cy1
    if {$cx1 <= $x0 || $cx0 >= $x1} continue
    set distance [expr {$toward_north ? $cy0 - $y1 : $y0 - $cy1}]
    if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
      set gap $distance
    }
  }
  if {$gap eq ""} {
    lappend failures "no spine cell faces $name"
    continue
  }
  set width [expr {$gap / $micron}]
  set widest_spine [expr {max($widest_spine, $width)}]
  puts [format "channels: %.3f um between %s and the spine" $width $name]
  if {$width > $limit_um} {
    lappend failures [format "%s to the spine %.3f um" $name $width]
  }
}

puts [format "channels: widest %.3f um between macros, %.3f um between a tile and the spine, limit %.0f um" \
  $widest $widest_spine $limit_um]
verdict [join [lrange $failures 0 4] ", "]
