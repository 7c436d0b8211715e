# Flat timing of the detector at one corner

source flow/platform.tcl
source flow/samosa_det.tcl
set corner $::env(CORNER)
set out $::env(OUT)
set started [clock milliseconds]

# progress and error lines
proc say {args} {
  puts "flat_timing: [join $args]"
}

proc step {text} {
  say step [format "%5.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]] $text
}

proc stop {text} {
  say error $text
  exit 1
}

# count unannotated drivers
# With classify, drivers whose net reaches no load (unused input bits, the clock tree's dummy loads) are
# counted apart, because they need no parasitics.
proc annotation {report {classify 0}} {
  report_parasitic_annotation {*}[expr {$classify ? "-report_unannotated" : ""}] > $report
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  set unannotated {}
  set partial {}
  set list ""
  foreach line $lines {
    # skip the loads listed under each partly annotated driver
    if {$list eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set list unannotated
      set expected(unannotated) $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set list partial
      set expected(partial) $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $list ne ""} {
      lappend $list $name
    } elseif {[string trim $line] ne ""} {
      stop "cannot read '$line' in $report"
    }
  }
  if {![info exists expected(unannotated)] || ![info exists expected(partial)]} {
    stop "cannot read the driver counts in $report"
  }
  set counts [list $expected(unannotated) $expected(partial)]
  if {!$classify} {
    return $counts
  }
  if {$expected(unannotated) != [llength $unannotated] || $expected(partial) != [llength $partial]} {
    stop "the driver list in $report does not match its counts"
  }
  set dangling 0
  set loaded {}
  foreach name $unannotated {
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    set pins 0
    if {[llength $net] && $net ne "NULL"} {
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        if {![get_property [$iterator next] is_hierarchical]} {
          incr pins
        }
      }
      $iterator finish
    }
    if {$pins > 1} {
      lappend loaded $name
    } else {
      incr dangling
    }
  }
  return [concat $counts [list [llength $loaded] $dangling [lrange [concat $loaded $partial] 0 4]]]
}

# read the corner's cells and the SRAM
# Read every file once, because at FF the kit's glob finds the SIMPLE RVT library under two names, one
# of them a link to the other.
step "reading Liberty at $corner"
suppress_msg 1212
set vts [lsort -unique [concat $place_vts $::env(VTS)]]
set read_files {}
foreach lib [concat [kit_libs $corner $vts] [lmap macro $synth_macros { string cat $lib_dir/$macro.lib }]] {
  set target [file normalize $lib]
  while {[file type $target] eq "link"} {
    set target [file normalize [file join [file dirname $target] [file readlink $target]]]
  }
  if {$target in $read_files} {
    continue
  }
  lappend read_files $target
  read_liberty $lib
}
say libraries [llength $read_files] $vts

# link the top flat, with the tile as a module
# Link without black boxes, because sta would otherwise put an empty box in place of any missing cell
# or module.
step "reading netlists"
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design -no_black_boxes samosa_det} message]} {
  stop "link_design: $message"
}
if {![sta::network_is_linked]} {
  stop "samosa_det did not link"
}
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unlinked [llength [lsearch -all -exact [lmap cell $leaves { get_property $cell liberty_cell }] NULL]]
set tiles [get_cells -filter "ref_name == ssfe_tile" *]
set tile_modules [llength [get_cells -filter "ref_name == ssfe_tile && is_hierarchical == 1" *]]
say link [llength $leaves] [llength $tiles] $tile_modules $unlinked

# read the top's parasitics, then each tile's into its own copy
# Read the top SPEF first. A tile SPEF adds its port nets to the network that the top SPEF made for the
# same net, while a top SPEF read later replaces those networks and leaves every port net part annotated.
lassign [annotation $out/annotation_none.rpt] before_unannotated
step "reading top SPEF $::env(TOP_SPEF)"
read_spef $::env(TOP_SPEF)
lassign [annotation $out/annotation_top.rpt] top_unannotated top_partial
say spef top [expr {$before_unannotated - $top_unannotated}]
foreach tile $tiles {
  set path [get_full_name $tile]
  step "reading tile SPEF $::env(TILE_SPEF) into $path"
  read_spef -path $path $::env(TILE_SPEF)
}
lassign [annotation $out/annotation.rpt 1] after_unannotated partial loaded dangling examples
say spef tiles [expr {$top_unannotated + $top_partial - $after_unannotated - $partial}]
if {$loaded + $partial} {
  say unannotated {*}$examples
}
say annotation $loaded $partial $dangling

# apply the top's hand-off constraints of this corner, written in plain SDC from the routed top
step "reading constraints $::env(SDC)"
read_sdc $::env(SDC)

# propagate any clock that the SDC left ideal
# The hand-off SDC propagates every clock already. Setting one again makes sta redo the
# whole timing update, which takes minutes on the flat design.
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# report the whole design
step "timing setup"
report_checks -path_delay max -group_path_count $::env(PATHS) -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $out/setup.rpt
say slack setup [format "%.1f %.1f %d" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max]]
step "timing hold"
report_checks -path_delay min -group_path_count $::env(PATHS) -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $out/hold.rpt
say slack hold [format "%.1f %.1f %d" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]] [sta::endpoint_violation_count min]]

# report the paths through tile pins, into the tiles and out of them
# Read the worst path before its report is written. report_checks frees the paths that find_timing_paths
# returned, and sta crashed on a path read after it.
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input && name != clk"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
foreach {way pins} [list into $tile_inputs from $tile_outputs] {
  foreach {check side} {setup max hold min} {
    step "paths $way the tiles, $check"
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    if {[llength $ends]} {
      set worst [lindex $ends 0]
      say boundary $way $check [format "%.1f" [get_property $worst slack]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
    } else {
      say boundary $way $check none
    }
    report_checks -path_delay $side -through $pins -group_path_count $::env(PATHS) -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 > $out/${way}_tiles_$check.rpt
  }
}

# report the peak memory of the session
set stream [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $stream] -> peak_kb
close $stream
say memory [expr {$peak_kb / 1024}]
step done
say done
