# Floorplan

source flow/open.tcl

# read the netlist
read_lef $tech_lef
foreach lef [kit_lefs $place_vts] {
  read_lef $lef
}
foreach macro $synth_macros {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design $design
read_sdc $sdc_func

# set the outline
source $outline_script
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $tracks_file

# place the macros and pins
foreach script [concat $macro_script $pin_script] {
  source $script
}

write_db $out/2_floorplan.odb
