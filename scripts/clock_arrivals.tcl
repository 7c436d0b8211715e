# Clock arrivals of one level and corner

source flow/open.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# stop when the registers still hang on a clock port
foreach clock_port [dict keys $::env(CLOCKS)] {
  set port [$block findBTerm $clock_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "arrivals: error $clock_port is not a connected port"
    exit 1
  }
  set direct 0
  foreach iterm [[$port getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [string match DFF* [$master getName]]
      || [string match SDF* [$master getName]])} {
      incr direct
    }
  }
  if {$direct} {
    puts "arrivals: no_tree $clock_port drives $direct register and macro clock pins directly"
    exit 0
  }
}

# time with the clock tree and the project's constraints
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# drive a hardened block's clock port as the top's trunk does
# The block's SDC drives every input from a BUFx2, which put the tile's registers about 20 ps later than
# the BUFx12 of the top's tile taps does.
if {$::env(BLOCK) eq ""} {
  foreach clock_port [dict keys $::env(CLOCKS)] {
    set_driving_cell -lib_cell BUFx12_ASAP7_75t_L -pin Y [get_ports $clock_port]
  }
}
source $rc_file
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef [string map [list CORNER $corner] $::env(SPEF)]
  puts "arrivals: parasitics [string map [list CORNER $corner] $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  puts "arrivals: parasitics estimated from placement"
}

# read the insertion delay and skew from the tool's report
set report $::env(OUT)/latency_$corner.rpt
report_clock_latency -digits 2 > $report
set stream [open $report]
set clock ""
set edges ""
foreach line [split [read $stream] \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    set edges ""
  } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line edges]} {
  } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> low high] && $edges eq "rise -> rise"} {
    puts "arrivals: latency $clock $low $high"
  } elseif {[regexp {^\s*(-?[\d.]+) skew$} $line -> skew] && $edges eq "rise -> rise"} {
    puts "arrivals: skew $clock $skew"
  }
}
close $stream

# find each register's rising arrival, midway between early and late
proc midpoint {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL" || $late eq "" || $early eq ""} {
    return ""
  }
  return [expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2}]
}

dict for {clock_port clock} $::env(CLOCKS) {
  set times {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set time [midpoint $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    puts "arrivals: error no register of $clock has an arrival"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "arrivals: registers %s %d %.2f %.2f %.2f" $clock [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# find the arrival at each hardened block's clock pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BLOCK)} continue
  set pin [get_pins [$inst getName]/$::env(BLOCK_CLOCK)]
  set time [midpoint $pin]
  if {$time eq ""} {
    puts "arrivals: error no arrival at [$inst getName]/$::env(BLOCK_CLOCK)"
    exit 1
  }
  puts [format "arrivals: block %s %.2f" [$inst getName] $time]
}
puts "arrivals: done"
