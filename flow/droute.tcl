# Detailed route

source flow/open.tcl
read_db $out/9_groute.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer

# route globally again for the guides, then in detail
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
# a DRC report after every pass, to read which rules and layers the router is left with
detailed_route -output_drc $out/reports/10_route_drc.rpt -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $out/reports/10_antenna.rpt

write_db $out/10_droute.odb
