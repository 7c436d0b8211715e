# Path tile settings

# design
set design ssfe_tile
set sdc_func constraints/ssfe_tile.sdc
set sdc_shift constraints/ssfe_tile_shift.sdc
set place_vts {LVT RVT}
set synth_macros {}
set block_views {}
set block_lefs {}
set min_routing_layer M2
set max_routing_layer M6
set min_clock_routing_layer M4
set max_clock_routing_layer M6

# synthesis
set clock_period_ps 1111
set synth_vts {LVT}
set synth_black_boxes {}

# floorplan
set utilization 0.58
set aspect_ratio 1.6
set core_margin_x_um 0.432
set core_margin_y_um 0.54
set outline_script flow/tile_outline.tcl
set pin_script flow/tile_pins.tcl
set macro_script {}
set pin_layers {M5 M3}
set pin_order {bc_valid bc_context bc_layer bc_column bc_recip bc_rsq bc_vector path_child leaf_valid leaf_metric leaf_bits rst_n scan_en scan_in scan_out}
set pin_edge_margin_um 1.0
set pin_depth_um 0.3

# taps
set macro_halo_um 2

# power grid
set pdn_script flow/tile_pdn.tcl
set strap_pitch_um 5.4
set strap_m5_um 0.12
set strap_m6_um 0.288

# scan
set scan_chains 4
set scan_enable_port scan_en
set stitch_band_um 1.08
set stitch_script scripts/scan_stitch.tcl

# placement
set place_scripts {}
set port_register_inset_um 1.0
set place_density 0.66
set port_buffer BUFx2_ASAP7_75t_L
set scan_held_ports {scan_en}

# clock tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter_um 30
set cts_detached_macros {}
set cts_trunk_macros {}
set setup_margin_ps 10
set hold_margin_ps 10
# no leaf split at global route, because the tile's clock pins stay under 60 ps at TT after extraction
set route_leaf_slew_ps {}

# views
# The top gives the tile's data inputs edges of up to 100 ps at SS, which the views carry as the inputs'
# limit, and its taps give the clock pin about 60, 55 and 50 ps at SS, TT and FF (top-r10, global route).
set view_input_slew_ps 100
set view_clock_slew_ps {ss 60 tt 55 ff 50}

# eco
set eco_rounds 2
set eco_setup_margin_ps 5
set eco_hold_margin_ps 3
set eco_later_setup_margin_ps 5
set eco_later_hold_margin_ps 3
set eco_reroute changed

# routing
set route_adjustment 0.25
set route_layer_adjustments {}
# slew repair margin at global route, in percent of each limit
set route_slew_margin_pct 0
set route_setup_margin_ps 10
set route_hold_parasitics global_routing
set port_hold_margin_ps 15
set fill_cells {}
foreach vt {L R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set physical_cells [concat TAPCELL_ASAP7_75t_L $fill_cells]
