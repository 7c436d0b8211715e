# Clock tree: legalization

source flow/open.tcl
read_db $out/8_cts_shift.odb
set ::clock_tree_built 1
source $rc_file
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc $sdc_func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
set_dont_use $dont_use_cells

# legalize what both modes' repairs placed
detailed_placement
check_placement -verbose
global_connect
report_stage 8_cts

write_db $out/8_cts.odb
