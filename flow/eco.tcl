# Post-route hold repair

source flow/open.tcl
read_db $out/10_droute.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
set_dont_use $dont_use_cells

# time the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 11_eco_before ""

# note where every cell stands before the repair
set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# repair hold on the extracted parasitics and legalize the new buffers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin_ps
detailed_placement
check_placement -verbose
global_connect

# Drop the wires of every net with a new or moved cell, because the router keeps a wire whose pin has
# moved away from it.
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $out/reports/11_eco_drc.rpt -verbose 1

write_db $out/11_eco.odb
