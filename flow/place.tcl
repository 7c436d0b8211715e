# Global placement

source flow/open.tcl
read_db $out/5_scan.odb
read_sdc $sdc_func
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_clock_routing_layer
set_dont_use $dont_use_cells

# fix the cells that the level places by script, then place the rest for timing at the slow corner
foreach script $place_scripts {
  source $script
}
global_placement -timing_driven -density $place_density

# release the fixed standard cells for legalization
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# stitch the scan chains by location
source $stitch_script

global_connect
report_stage 6_place
write_db $out/6_place.odb
