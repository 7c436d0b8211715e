# Detector top settings

# design
set design samosa_det
set sdc_func constraints/samosa_det.sdc
set sdc_shift constraints/samosa_det_shift.sdc
set place_vts {LVT RVT SLVT}
# SLVT serves only setup repair, as swaps on critical paths, and the flow stops where its share of the
# top's cells passes the cap, well under the specification's 25%.
set setup_vts {SLVT}
set setup_vt_cap_percent 10
lappend dont_use_cells *_ASAP7_75t_SL
set synth_macros {fakeram_256x64}
set block_lefs {build/ssfe_tile/views/ssfe_tile.lef}
set block_views {build/ssfe_tile/views/ssfe_tile_CORNER.lib}
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set max_clock_routing_layer M7

# synthesis
set clock_period_ps 1111
set synth_vts {LVT}
set synth_black_boxes {ssfe_tile}

# floorplan
set outline_script flow/top_outline.tcl
set macro_script flow/top_macros.tcl
set pin_script flow/top_pins.tcl
set west_strip_um 9.936
set channel_max_um 10
# A gap between stacked SRAMs: abutted, the wire to each read_data[0] pin broke M4 spacing to the
# obstruction of the SRAM below, and the router could not clear it.
set sram_gap_um 2.16
set tile_channel_um 4.32
set spine_height_um 89.64
set south_margin_um 2.16
set east_margin_um 2.592
set side_pin_layers {M4 M6}
set south_pin_layers {M7}
set south_pin_spacing_um 0.5
set pin_depth_um 0.3

# taps
set macro_halo_um 2

# power grid
set pdn_script flow/top_pdn.tcl
set strap_pitch_um 5.4
set strap_m5_um 0.12
set strap_m6_um 0.288
set strap_m7_um 0.544
set strap_m7_pitch_um 10.8
set mesh_um 2.0
set mesh_spacing_um 1.0
set mesh_pitch_um 10.8
set sram_strap_pitch_um 3.6
set sram_strap_offset_um 1.2

# scan
set scan_chains 48
set scan_enable_port scan_en
set stitch_band_um 1.08
set stitch_script scripts/top_scan_stitch.tcl
set tile_chains build/ssfe_tile/ssfe_tile.chains
set chain_max_flops 1200

# placement
set place_scripts {scripts/port_registers.tcl scripts/block_registers.tcl}
set block_register_masters {ssfe_tile}
set port_register_inset_um 1.0
set place_density 0.2
set port_buffer BUFx2_ASAP7_75t_L
set scan_held_ports {scan_en scan_mode}

# clock tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter_um 30
set cts_detached_macros {fakeram_256x64}
set cts_trunk_macros {ssfe_tile}
set trunk_buffer_cell BUFx12_ASAP7_75t_L
set trunk_delay_cell BUFx4_ASAP7_75t_L
set trunk_segment_um 90
# A module's registers join the column nearest its centre within a column and a half (86 um pitch).
set trunk_module_reach_um 129
set clock_balance_rounds 12
set clock_branch_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
# A BUFx4 ahead of a tap or a gate adds 23 to 27 ps at SS. The balance counts it as one step and leaves a
# branch within half a step of the mean, because a tighter tolerance toggled one buffer in and out.
set clock_branch_step_ps 24
set trunk_tolerance_ps 12
# Leaves whose slowest register edge at SS passes this are split in two. Wire sets most of a long leaf's
# edge, so it is nearly as slow at TT as at SS (an SRAM pin: 164 ps at SS, 143 ps at TT), and the limit
# of 60 ps at TT leaves little room here.
set clock_leaf_slew_ps 55
# After the first global route they are split again above this edge at SS on the routed estimate, which
# leaves about 10 ps of the limit for extraction.
set route_leaf_slew_ps 50
set trunk_other_clocks {clk_reg}
set setup_margin_ps 10
set hold_margin_ps 10

# eco
# A second round, where the first leaves a miss, changes only the few cells that mend it, with the small
# margins below. The first round's route moves nets that it did not change (top-r12: one SRAM write-data
# launch net lost 4 fF, and two endpoints went from +7.75 to -3.86 ps of hold). The top runs one round, since
# a second one adds about 50 minutes to a whole run of about seven hours.
set eco_rounds 1
# Setup is repaired with room for the new routes of the nets that the round changes. On top-r11 a repair to
# +15.3 ps on the extracted wires read -6.2 ps after the round's route.
set eco_setup_margin_ps 35
# Hold is repaired with 10 ps: top-r12's round repaired it to +3.1 ps on the extracted wires and read -3.9 ps
# after its route, on two SRAM write-data inputs that the round had not touched. Their launch register's
# output net was routed again in the round without a change and lost 4 fF, which moved them by 11.6 ps, more
# than this margin covers.
set eco_hold_margin_ps 10
set eco_later_setup_margin_ps 10
set eco_later_hold_margin_ps 3
# Only the nets that the round changes are routed again.
# top-r9's round, which routed every signal net again, detoured critical nets (one from 73 to 119 um, mostly
# off M4) and took setup from -44.9 to -132.8 ps.
set eco_reroute changed
# The first round moves a tile tap by a delay buffer where its tiles sit more than this from the registers'
# mean on extracted wires. top-r7's east columns were 21 to 35 ps early after routing, within 12 ps at the tree.
set eco_tile_balance_ps 15

# routing
set route_adjustment 0.25
# Per-layer adjustments after the one above, as layer and fraction pairs. top-r13b's global route with
# {M2 0.5 M3 0.35 M5 0.15 M6 0.15 M7 0.15}, meant to move the long east-west nets from M2 up to M4 and M6,
# took its leaf passes 50 minutes against 18 and read setup -346.8 ps before repair against -81.3 ps.
set route_layer_adjustments {}
# Slew is repaired at global route 20% under each limit, for the extracted wires of long nets.
set route_slew_margin_pct 20
# Setup is repaired on the routed estimate with 35 ps, the difference between that estimate and extraction
# on top-r10 (+12.2 against -18.1 ps) and 5 ps more.
set route_setup_margin_ps 35
set route_hold_parasitics placement
set port_hold_margin_ps 0
# Fill takes every threshold voltage's filler, because a row beside an SLVT cell (site implant SLVTN) takes
# SLVT fill only (DPL-0050 without them).
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set physical_cells [concat TAPCELL_ASAP7_75t_L $fill_cells]

# feed points
set bump_pitch_um 43.2
set bump_rows 3
set bump_pad_um 20
set bump_feed_step_um 2.5
