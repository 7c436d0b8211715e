# Hold repair in the shift mode

source flow/open.tcl
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
source $rc_file
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
set_dont_use $dont_use_cells
set stage $::env(STAGE)

# estimate parasitics as the functional repair of the stage did, before the constraints pick their
# reference register
set parasitics $::env(HOLD_PARASITICS)
if {$parasitics eq "global_routing"} {
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $out/reports/${stage}_shift_congestion.rpt
}
estimate_parasitics -$parasitics
read_sdc $sdc_shift
report_stage ${stage}_shift_before_repair $parasitics

repair_timing -hold -hold_margin $hold_margin_ps

# repair the input ports once more against an earlier arrival, where the stage asks for it
set port_margin $::env(HOLD_PORT_MARGIN_PS)
if {$port_margin > 0} {
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_margin}] [all_inputs -no_clocks]
  repair_timing -hold -hold_margin $hold_margin_ps
}
report_stage ${stage}_shift ""

write_db $::env(HOLD_OUT)
