# Synthesis

yosys -import
source flow/platform.tcl
source flow/$::env(DESIGN).tcl
set out $::env(OUT)
file mkdir $out

# read cell and macro views as black boxes
set cell_libs [kit_libs ss $synth_vts]
set macro_libs {}
foreach macro $synth_macros {
  lappend macro_libs $lib_dir/$macro.lib
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

# read the RTL
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach module $synth_black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FILES)
setattr -unset init
hierarchy -check -top $design

# Drop the parameters that the front end puts on black-box instances, which the hardened block does not
# have and the netlist readers refuse.
foreach module $synth_black_boxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# map to generic gates, with Kogge-Stone carry lookahead for adders
synth -flatten -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# name each flop after the register it holds
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# map flops to DFFHQN, whose scan twin is SDFH
set seq_lib [lsearch -inline $cell_libs *SEQ*]
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# map logic for delay at the slow corner
# The script maps for delay and then sizes and buffers against the ABC load model, without the kit's
# full and half adders, which are too slow for this clock.
setundef -zero
set constraints $out/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_L"
puts $stream "set_load 3.898"
close $stream
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
abc -D $clock_period_ps -constr $constraints {*}$lib_args {*}$dont_use \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# report and write
tee -o $out/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
