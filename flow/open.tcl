# Stage session

source flow/platform.tcl
source flow/$::env(DESIGN).tcl
set out $::env(OUT)
file mkdir $out/reports
set_thread_count $::env(NUM_THREADS)

# read the stage's corners, the slow one first and alone unless named
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss"}]
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
source $platform_dir/liberty_suppressions.tcl
foreach view_corner $corners {
  set corner_flag [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach lib [kit_libs $view_corner $place_vts] {
    read_liberty {*}$corner_flag $lib
  }
  foreach macro $synth_macros {
    read_liberty {*}$corner_flag $lib_dir/$macro.lib
  }
  foreach view $block_views {
    read_liberty {*}$corner_flag [string map [list CORNER $view_corner] $view]
  }
}

# report the timing of a stage, setup at the first corner and hold over all of them
proc report_stage {stage {parasitics placement}} {
  global out
  if {$parasitics ne ""} {
    estimate_parasitics -$parasitics
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $out/reports/${stage}_setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_electrical.rpt
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps" $stage [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
  if {[llength $::corners] > 1} {
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/reports/${stage}_hold.rpt
    puts [format "timing %s: hold WNS %.1f ps, TNS %.1f ps" $stage [sta::time_sta_ui [sta::worst_slack_cmd min]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  }
}
