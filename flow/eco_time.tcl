# Post-route ECO: misses of one mode

source flow/eco_mode.tcl
annotate

# slack at every corner, then slew and capacitance
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
# (the fanout count crashes this OpenROAD, and the levels set no fanout limit)
puts [format "eco %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, slew %d, cap %d" \
  $::env(ECO_TAG) $mode $setup $setup_tns $hold $hold_tns $slew $cap]

# name the kinds of miss for the stage
set found {}
if {$setup < 0} {lappend found setup}
if {$hold < 0} {lappend found hold}
if {$slew + $cap > 0} {lappend found electrical}
puts "eco found: $found"

# write the worst paths, which the stage keeps while misses are left
report_checks -path_delay max -group_path_count 20 -digits 1 -format end > $::env(ECO_PATHS)
report_checks -path_delay min -group_path_count 20 -digits 1 -format end >> $::env(ECO_PATHS)
