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

# write the timing view of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
puts "views: $out/views/${design}_$corner.lib from $::env(SOURCE)"

# write the abstract once, from the slow session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
  puts "views: $out/views/$design.lef"
}
