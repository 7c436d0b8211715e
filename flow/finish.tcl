# Finish

source flow/open.tcl
read_db $out/12_eco.odb
set ::clock_tree_built 1
source $rc_file

# fill the rows and join the fill to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# write the final database and netlist before extraction
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_cells $out/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef

# time the extracted database, the SPEF before the SDC so that the port delays count from the extracted mean
proc annotate {} {
  global corners out
  foreach view_corner $corners {
    set corner_flag [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    read_spef {*}$corner_flag $out/final.spef
  }
}
annotate
read_sdc $sdc_func
annotate
report_stage final ""
