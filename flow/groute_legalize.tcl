# Global route: legalization, routing and slew repair

source flow/open.tcl
source flow/setup_repair.tcl
read_db $out/9_groute_shift.odb
set ::clock_tree_built 1
source $rc_file
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# legalize what both modes' repairs placed and route it again
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $out/reports/9_congestion.rpt

# Repair slew once more on the routed estimate, because the hold buffers, sized on placement parasitics at
# the top, leave pins over the limit (192 to 53 on a routed top's estimate, slack unchanged). The SDC
# follows the estimate, for its reference register, and the estimate follows it again, for its loads. (A
# placement estimate ahead of the legalization stopped repair_design with EST-0104.)
estimate_parasitics -global_routing
read_sdc $sdc_func
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin_pct

# Close setup and hold once more on the routed estimate of the legal placement, so that detailed routing
# starts with both met. The slew buffers stay, as in the stage's first repair.
repair_setup -setup_margin $route_setup_margin_ps -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
report_stage 9_groute global_routing

write_db $out/9_groute.odb
