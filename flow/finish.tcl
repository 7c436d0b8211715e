# Finish

source flow/open.tcl
read_db $out/11_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_func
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
report_stage final ""
