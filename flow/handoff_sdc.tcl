# Hand-off constraints

source flow/open.tcl
read_db $out/final.odb
set ::clock_tree_built 1
set mode $::env(MODE)

# Read the parasitics before the constraints, because the port delays count from the register clock
# pin nearest the mean arrival, which the constraints measure when they are read.
read_spef $out/final.spef
read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]

# write every constraint as plain SDC, the port delays with their reference pins
file mkdir $out/handoff
set sdc $out/handoff/${design}_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 4 $sdc
puts "handoff: $sdc"
