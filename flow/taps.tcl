# Taps

source flow/open.tcl
read_db $out/2_floorplan.odb

# place taps and end caps
# Taps 25 um apart, staggered between neighbouring rows, keep every cell well within the kit's 30 um of a
# tap on both of its wells.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

write_db $out/3_taps.odb
