# Detector top, scan shift mode

# both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only. It takes 10% each way, and at the slow corner its late delay takes
# a further factor of 1.4, the kit's own TT-to-SS ratio for its cells.
set slow_corner [expr {([info exists ::SIGNOFF_ROLE] && $::SIGNOFF_ROLE eq "slow") \
  || ([info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "slow") || ([info exists ::corner] && $::corner eq "ss")}]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay [expr {$slow_corner ? 1.54 : 1.10}] [get_lib_cells */fakeram_256x64]

# The tile's timing view keeps one delay an arc, the late one. Flat timing of top-r11 read the early
# clock-to-output of the tile's outputs at 0.897 of the view's arc at SS and at FF (the early derate of
# 0.95 and an early-to-late ratio of 0.944 inside the tile), where the general early derate gives 0.95:
# the view hid hold misses of up to 6.1 ps at FF on the tile's outputs. The view's arcs take 0.89 early.
# The late derate stays, since the view's arc is the late one. Flat timing has no such cell.
set tile_views [get_lib_cells -quiet */ssfe_tile]
if {[llength $tile_views]} {
  set_timing_derate -early -cell_delay 0.89 $tile_views
}

# scan enabled and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# every port at 70% of the shift period, from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival clk_reg]
set core_inputs [get_ports {vec_valid vec_data* vec_group* vec_slot rmat_valid rmat_data* rmat_slot rmat_last llr_ready scan_en scan_mode}]
set core_outputs [get_ports {vec_ready rmat_ready llr_valid llr_data* llr_last}]
lappend core_inputs {*}[lmap port [get_ports scan_in*] {expr {[get_full_name $port] eq {scan_in[0]} ? [continue] : $port}}]
lappend core_outputs {*}[lmap port [get_ports scan_out*] {expr {[get_full_name $port] eq {scan_out[0]} ? [continue] : $port}}]
set_input_delay {*}$core_outside -max 7000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 7000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# chain 0 holds the clk_reg flops
set_input_delay {*}$reg_outside -max 7000 [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[0]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[0]}]
set_output_delay {*}$reg_outside -max 7000 [get_ports {reg_ack reg_rdata* scan_out[0]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata* scan_out[0]}]

# asynchronous resets
# The reset pins are held inactive while shifting and reach the logic through the bypass, so they are
# bounded to one shift period and have no hold check. The zero input delay gives each pin an arrival for
# that bound.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# register-port crossings
# clk and clk_reg stay asynchronous while shifting, and each chain holds one clock domain, so a crossing
# keeps only a bound of one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
