# Detector top, functional mode

# core and register-port clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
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

# scan held off, so the shift path and the reset bypass are out of the functional timing
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# stream and register ports, counted from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival clk_reg]

# vector stream from the QR engine
set_input_delay {*}$core_outside -max 722 [get_ports {vec_valid vec_data* vec_group* vec_slot}]
set_input_delay {*}$core_outside -min 0 [get_ports {vec_valid vec_data* vec_group* vec_slot}]
set_output_delay {*}$core_outside -max 722 [get_ports vec_ready]
set_output_delay {*}$core_outside -min 0 [get_ports vec_ready]

# R write stream
set_input_delay {*}$core_outside -max 500 [get_ports {rmat_valid rmat_data* rmat_slot rmat_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {rmat_valid rmat_data* rmat_slot rmat_last}]
set_output_delay {*}$core_outside -max 500 [get_ports rmat_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rmat_ready]

# LLR stream to the LDPC decoder
set_input_delay {*}$core_outside -max 444 [get_ports llr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports llr_ready]
set_output_delay {*}$core_outside -max 444 [get_ports {llr_valid llr_data* llr_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {llr_valid llr_data* llr_last}]

# register port on clk_reg
set_input_delay {*}$reg_outside -max 2000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# scan ports
# With scan_en held at 0, every scan flop of the top and of the tiles takes its data input, so no register
# reads a scan input, and nothing outside samples scan_out. The chain ports therefore carry no budget in
# this mode. Each is bounded to one core period and has no hold check, and the shift mode times them
# against their clocks. The zero input delay on the chain's clock (clk_reg for chain 0) gives each scan
# input an arrival for that bound.
set_input_delay {*}$core_outside -max 778 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
set core_scan_in [lmap port [get_ports scan_in*] {expr {[get_full_name $port] eq {scan_in[0]} ? [continue] : $port}}]
set_input_delay 0 -clock clk $core_scan_in
set_input_delay 0 -clock clk_reg [get_ports {scan_in[0]}]
set_max_delay 1111 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1111 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]

# asynchronous resets
# Each reset pin goes only into reset synchronizers, so it is bounded to one core period and has no hold
# check. The zero input delay gives the pin an arrival for that bound.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# register-port crossings
# The request, address and write data cross into clk, and the acknowledge and read data back, through
# the register block's synchronizers while the other side holds them stable. The bound of one core period
# keeps each crossing wire short.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
