# Global route

source flow/open.tcl
source flow/session.tcl
source flow/setup_repair.tcl

# split the clock leaves that are slow on the routed estimate, in a session of their own
# The estimator stopped with EST-0104 on the first repair after the split in the same session.
if {$route_leaf_slew_ps ne ""} {
  session 9_groute_leaves flow/groute_leaves.tcl
  read_db $out/9_groute_leaves.odb
} else {
  read_db $out/8_cts.odb
}
set ::clock_tree_built 1
source $rc_file
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# route with a quarter of each layer held back for the detailed router
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/reports/9_congestion.rpt

# Estimate parasitics before the constraints, because the SDC picks the register clock pin nearest the
# mean arrival when it is read, and the port delays count from it. Read without parasitics, the pick was
# up to 29 ps off the extracted mean on top-r7.
estimate_parasitics -global_routing
read_sdc $sdc_func
report_stage 9_groute_before_repair global_routing

# repair on the routed estimate, then hold in the functional mode
# A wider hold margin here does not pay: at 25 or 30 ps it put 2,100 to 3,100 more buffers in the tile and
# global routing overflowed.
# Setup repair keeps the buffers, because its buffer removal took out the slew buffers that design repair
# had just placed (top-s2: 175 placed for slew, 116 removed, 177 pins left over their limit).
# Slew is repaired with the level's margin, because the routed estimate reads long nets low: top-r11's
# 100 um repeater segments had 16.6 to 17.1 fF there and 20.5 to 24.3 fF extracted, and 37 pins that met
# their limit here were over it after detailed routing, for the ECO round to buffer.
repair_design -slew_margin $route_slew_margin_pct
repair_setup -setup_margin $route_setup_margin_ps -repair_tns 100 -skip_buffer_removal
# Repair hold on placement parasitics where the level asks for it, because the top's thousands of
# hold buffers each rerouted incrementally took over 40 minutes without an end.
if {$route_hold_parasitics ne "global_routing"} {
  estimate_parasitics -$route_hold_parasitics
}
repair_timing -hold -hold_margin $hold_margin_ps

# repair the input ports once more against an earlier arrival
# Extraction took up to 21 ps of hold off the port paths' global-route estimate, and only a handful of
# endpoints are involved, so the ports get their own wider margin here.
if {$port_hold_margin_ps > 0} {
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_margin_ps}] [all_inputs -no_clocks]
  repair_timing -hold -hold_margin $hold_margin_ps
}
write_db $out/9_groute_func.odb

# Repair hold in the shift mode in a session of its own, as at the clock tree, then legalize, route and
# repair slew in the functional mode.
session 9_groute_shift flow/hold_shift.tcl STAGE=9_groute HOLD_PARASITICS=$route_hold_parasitics \
  HOLD_PORT_MARGIN_PS=$port_hold_margin_ps HOLD_DB=$out/9_groute_func.odb HOLD_OUT=$out/9_groute_shift.odb
session 9_groute_legalize flow/groute_legalize.tcl
file delete $out/9_groute_leaves.odb $out/9_groute_func.odb $out/9_groute_shift.odb
