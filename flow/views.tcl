# Block views

source flow/open.tcl
read_db $out/$::env(SOURCE).odb
file mkdir $out/views

# Drop the SDC's driving cells in this session, because write_timing_model counts the clock port's
# driver into every arc.
rename set_driving_cell unused_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built [expr {$::env(SOURCE) ne "7_place"}]
source $rc_file

# parasitics before and after the SDC, which picks its reference register on them when it is read
proc annotate {} {
  global out
  if {[file exists $out/$::env(SOURCE).spef]} {
    read_spef $out/$::env(SOURCE).spef
  } else {
    estimate_parasitics -placement
  }
}
annotate
read_sdc $sdc_func
annotate

# Time the inputs with the edges that the parent gives them, where the level names them, because the model
# keeps each input constraint and the clock insertion as a single value taken at this session's edges. The
# slow and typical views take the slowest data edge that the view allows (its limit is written below), the
# fast view the sharpest, which asks the most hold, and the clock pin takes the parent's tap edge.
if {[info exists view_input_slew_ps]} {
  set_input_transition [expr {$corner eq "ff" ? 0 : $view_input_slew_ps}] [all_inputs -no_clocks]
  set_input_transition [dict get $view_clock_slew_ps $corner] [get_ports clk]
}

# write the timing view of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib

# write the data inputs' slew limit into the view, so that the parent's repair and sign-off keep to it
if {[info exists view_input_slew_ps]} {
  set stream [open $out/views/${design}_$corner.lib]
  set text [read $stream]
  close $stream
  set limited 0
  set lines {}
  set current ""
  foreach line [split $text \n] {
    lappend lines $line
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      set current $pin
    } elseif {[regexp {^(\s*)direction : input;$} $line -> indent] && $current ne "clk"} {
      lappend lines "${indent}max_transition : $view_input_slew_ps;"
      incr limited
    }
  }
  if {!$limited} {
    error "views: no input pin found in $out/views/${design}_$corner.lib"
  }
  set stream [open $out/views/${design}_$corner.lib w]
  puts -nonewline $stream [join $lines \n]
  close $stream
  puts "views: $limited inputs limited to $view_input_slew_ps ps"
}

# write the mean clock insertion of the block's registers into the view, as a comment
# A parent balances its taps to place the block's registers at its own registers' mean arrival, which the
# block's port budgets count from. The model's latest clock tree path is no measure of it: tile-r6's view
# gave 214.3 ps at SS, where its registers' mean was 187.0 ps, and top-r11's tiles, balanced with the
# latest path, sat up to 36.3 ps ahead of the top's mean.
set stream [open $out/views/${design}_$corner.lib]
set lines [split [read $stream] \n]
close $stream
set notes [lmap clock [all_clocks] {format "/* mean register clock insertion of %s: %.2f ps */" [get_name $clock] \
  [mean_clock_arrival [get_name $clock]]}]
set first [lsearch -regexp $lines {^\s*library\s*\(}]
if {$first < 0} {
  error "views: no library group in $out/views/${design}_$corner.lib"
}
set stream [open $out/views/${design}_$corner.lib w]
puts -nonewline $stream [join [linsert $lines [expr {$first + 1}] {*}$notes] \n]
close $stream
puts "views: [join $notes {, }]"
puts "views: $out/views/${design}_$corner.lib from $::env(SOURCE)"

# write the abstract once, from the slow session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
  puts "views: $out/views/$design.lef"
}
