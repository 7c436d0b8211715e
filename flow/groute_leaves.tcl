# Global route: clock leaves split on the routed estimate

source flow/open.tcl
read_db $out/8_cts.odb
set ::clock_tree_built 1
source $rc_file
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# split each leaf over the limit, legalize the new buffers and route again
# Clock wires routed on M4 to M7 read slower than the tree's estimate on M5: at the top, leaves of the
# output buffer rows that read under 55 ps at the tree reached 89 ps at TT on the routed estimate.
source scripts/clock_leaves.tcl
global_route
estimate_parasitics -global_routing
read_sdc $sdc_func
for {set pass 0} {$pass < 3} {incr pass} {
  set split [split_leaves global_routing {^(clkbuf_|clock_leaf_)} clock_leaf_route_ $route_leaf_slew_ps]
  puts "groute: leaf pass $pass, $split leaves over $route_leaf_slew_ps ps split"
  if {!$split} break
  detailed_placement
  check_placement -verbose
  global_connect
  global_route
}

write_db $out/9_groute_leaves.odb
