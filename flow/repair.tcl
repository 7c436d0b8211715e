# Repair and detailed placement

source flow/open.tcl
read_db $out/6_place.odb
read_sdc $sdc_func
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_clock_routing_layer
set_dont_use $dont_use_cells

# buffer the ports and repair slew, capacitance and fanout
# Both modes hold the scan enable constant, and buffer_ports and repair_design leave a constant net alone,
# so its case analysis is lifted here. The tester switches it between shift and capture.
foreach port $scan_held_ports {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
read_sdc $sdc_func
report_stage 7_repair_design

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
report_stage 7_detail_place

write_db $out/7_place.odb
