# Clock leaf split

source scripts/clock_cells.tcl

# split every leaf whose slowest register edge passes the limit
# A leaf buffer of the tree builder can drive 20 registers over 110 um, and the far registers then see
# edges of 60 to 85 ps at TT. Such a leaf gets a second buffer of its kind, fed by the same net, and each
# takes the half of the registers on its side, so the registers stay at the same depth of the tree. Other
# loads of the leaf stay on it.
proc split_leaves {parasitics drivers prefix limit} {
  set block [ord::get_db_block]
  estimate_parasitics -$parasitics
  sta::worst_slack_cmd max
  set split 0
  foreach inst [$block getInsts] {
    if {![regexp $drivers [$inst getName]] || [$inst findITerm Y] eq "NULL"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal]
      && [string match SDF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
    if {![llength $loads]} continue
    set slowest [tcl::mathfunc::max {*}[lmap iterm $loads {get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max}]]
    if {$slowest <= $limit} continue

    # A branch net of the tree builder can carry a few registers beside its leaf buffers, far from its
    # driver: on top-r11 one register hung on a BUFx12 net with 13 leaf buffers, 45 um away, and read
    # 75.7 ps at TT. Such registers get a leaf buffer of their own, of the kind that the net's leaf
    # buffers are, fed by the same net, which puts them at the depth of the registers of those leaves. A
    # net of fewer than four registers and no clock buffers stays as it is.
    if {[llength $loads] < 4} {
      set kind [leaf_kind $output]
      if {$kind eq ""} continue
      set cx [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [$iterm getAvgXY] 1}]] / [llength $loads]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [$iterm getAvgXY] 2}]] / [llength $loads]}]
      set net [trunk_buffer $prefix[incr ::leaf_count] [$kind getName] $cx $cy $output]
      foreach iterm $loads {
        $iterm connect $net
      }
      incr split
      continue
    }

    # halve the registers along the wider side of the leaf
    set points [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set near [lrange $points 0 $half-1]
    set far [lrange $points $half end]

    # place the leaf over its own half and a new buffer over the other
    set input [[$inst findITerm A] getNet]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $near {lindex $point 1}]] / [llength $near]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $near {lindex $point 2}]] / [llength $near]}]
    set master [$inst getMaster]
    $inst setLocation [expr {int($cx - [$master getWidth] / 2)}] [expr {int($cy - [$master getHeight] / 2)}]
    set fx [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / [llength $far]}]
    set fy [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 2}]] / [llength $far]}]
    set net [trunk_buffer $prefix[incr ::leaf_count] [$master getName] $fx $fy $input]
    incr split
    foreach point $far {
      [lindex $point 0] connect $net
    }
  }
  return $split
}
set leaf_count 0

# the kind of the clock buffers that a net drives, empty where it drives none
proc leaf_kind {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(clkbuf_|clock_leaf_)} [[$iterm getInst] getName]]} {
      return [[$iterm getInst] getMaster]
    }
  }
  return ""
}
