# Block input registers at their pins

# Fix every register that drives only inputs of the blocks named in block_register_masters, through
# buffers and inverters alone, at the centre of the pins it drives, as the port registers are fixed
# beside their ports. The broadcast
# register otherwise follows its many inputs to the west end and its wires span the whole tile row.
set block [ord::get_db_block]
set fixed 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue

  # follow the output through buffers and inverters to its loads
  set pins {}
  set other 0
  set nets [list [$output getNet]]
  while {[llength $nets] && !$other} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master getName] in $block_register_masters} {
        lappend pins $iterm
      } elseif {[regexp {^(BUF|INV)x} [$master getName]] && [[$load findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        set other 1
      }
    }
    if {[llength [$net getBTerms]]} {
      set other 1
    }
  }
  if {$other || ![llength $pins]} continue

  # place the register at the centre of those pins
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus FIRM
  incr fixed
}
puts "block registers: $fixed fixed at the centre of the block pins they drive"
