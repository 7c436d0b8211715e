name,figure,value
samosa_det,bench_cycles_per_vector,8
samosa_det,bench_latency_cycles,54
samosa_det,cell_area_um2,10025.9
samosa_det,core_area_um2,147071
samosa_det,die_area_um2,148050
samosa_det,excepted_endpoints,2698
samosa_det,exceptions,19
samosa_det,hold_slack_ns,0.008214
samosa_det,max_delays_ns,11.111
samosa_det,period_ns,1.111
samosa_det,power_mw,119.364
samosa_det,setup_slack_ns,0.00984
samosa_det,synth_cells,50541
samosa_det,timed_endpoints,56688
samosa_det,wire_length_um,1.65143e+06
ssfe_tile,cell_area_um2,2550.44
ssfe_tile,core_area_um2,4100.6
ssfe_tile,die_area_um2,4232.63
ssfe_tile,excepted_endpoints,0
ssfe_tile,exceptions,2
ssfe_tile,hold_slack_ns,0.008131
ssfe_tile,period_ns,1.111
ssfe_tile,power_mw,4.60666
ssfe_tile,setup_slack_ns,0.033399
ssfe_tile,synth_cells,17709
ssfe_tile,timed_endpoints,8148
ssfe_tile,wire_length_um,93331.4
