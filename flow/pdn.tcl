# Power grid

source flow/open.tcl
read_db $out/3_taps.odb

# join supply pins to their nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $pdn_script
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/4_pdn.odb
