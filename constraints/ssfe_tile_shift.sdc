# Path tile, scan shift mode

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan enable held high for shifting
set_case_analysis 1 [get_ports scan_en]

# electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# broadcast, path and leaf ports
# The tile keeps 30% of the period and the top's flight the other 70%, both counted from the mean clock
# arrival at the tile's own registers, so the tile's insertion delay is outside both budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 7000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 7000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
