name,figure,value
ssfe_tile,cell_area_um2,2634.65
ssfe_tile,core_area_um2,4100.6
ssfe_tile,die_area_um2,4232.63
ssfe_tile,excepted_endpoints,0
ssfe_tile,exceptions,2
ssfe_tile,hold_slack_ns,0.007858
ssfe_tile,period_ns,1.111
ssfe_tile,power_mw,4.61944
ssfe_tile,setup_slack_ns,0.040044
ssfe_tile,synth_cells,17709
ssfe_tile,timed_endpoints,8148
ssfe_tile,wire_length_um,94348.5
