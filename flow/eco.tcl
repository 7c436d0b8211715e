# Post-route ECO

source flow/open.tcl
source flow/session.tcl

# The first ECO stage runs the level's rounds on the detailed route. A later stage (ECO_STAGE, ECO_SOURCE)
# runs ECO_EXTRA_ROUNDS more on the stage before it, numbered on from the level's rounds, so that they take
# the smaller margins of a later round.
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "11_eco"}]
set source_db $out/[expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "10_droute"}].odb
set first_round 1
set last_round $eco_rounds
if {[info exists ::env(ECO_EXTRA_ROUNDS)]} {
  set first_round [expr {$eco_rounds + 1}]
  set last_round [expr {$eco_rounds + $::env(ECO_EXTRA_ROUNDS)}]
}
set report [open $out/reports/$stage.txt w]

proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# extract a routed database (flow/extract.tcl)
proc extract {tag db} {
  global out stage
  session ${stage}_extract_$tag flow/extract.tcl CORNERS=ss EXTRACT_DB=$db EXTRACT_SPEF=$out/${stage}_$tag.spef
}

# slack and electrical misses of each mode, on its own constraints alone
proc misses {tag db} {
  global out stage
  set found {}
  foreach mode {func shift} {
    set text [session ${stage}_${tag}_$mode flow/eco_time.tcl ECO_DB=$db ECO_MODE=$mode ECO_TAG=$tag \
      ECO_SPEF=$out/${stage}_$tag.spef ECO_PATHS=$out/reports/${stage}_paths_$mode.rpt]
    regexp -line "^eco $tag $mode: .*\$" $text line
    say $line
    regexp -line {^eco found: (.*)$} $text -> kinds
    foreach kind $kinds {
      lappend found "$mode $kind"
    }
  }
  return $found
}

# a mode's kinds of miss
proc kinds {found mode} {
  set kinds {}
  foreach item $found {
    lassign $item name kind
    if {$name eq $mode} {lappend kinds $kind}
  }
  return $kinds
}

set tag r[expr {$first_round - 1}]
extract $tag $source_db
set found [misses $tag $source_db]
if {![llength $found]} {
  say "eco: no miss on the routed database; it passes on unchanged"
  close $report
  file delete $out/reports/${stage}_paths_func.rpt $out/reports/${stage}_paths_shift.rpt
  file copy -force $source_db $out/$stage.odb
  # Date the copy now. It keeps its source's date, so make would take it as out of date and run the stage again.
  file mtime $out/$stage.odb [clock seconds]
  exit
}

set round_db $source_db
for {set round $first_round} {$round <= $last_round && [llength $found]} {incr round} {
  say "eco round $round: [join $found {, }]"
  set spef $out/${stage}_r[expr {$round - 1}].spef

  # repair the functional mode, then the shift mode on the database that the first one wrote
  session ${stage}_repair_r${round}_func flow/eco_repair.tcl ECO_MODE=func ECO_FOUND=[kinds $found func] ECO_SPEF=$spef \
    ECO_ROUND=$round ECO_DB=$round_db ECO_OUT=$out/${stage}_r${round}_func.odb
  session ${stage}_repair_r${round}_shift flow/eco_repair.tcl ECO_MODE=shift ECO_FOUND=[kinds $found shift] ECO_SPEF=$spef \
    ECO_ROUND=$round ECO_DB=$out/${stage}_r${round}_func.odb ECO_OUT=$out/${stage}_r${round}_shift.odb

  # Legalize and route again against the round's source database. A route that stops on a pin without an
  # access point writes its database with that pin's net unrouted, and a new session goes on from it.
  set routing $out/${stage}_r${round}_shift.odb
  for {set try 1} {1} {incr try} {
    set text [session ${stage}_route_r${round}_$try flow/eco_route.tcl ECO_SOURCE_DB=$round_db ECO_DB=$routing \
      ECO_OUT=$out/${stage}_r$round.odb ECO_STAGE=$stage]
    foreach {- line} [regexp -all -line -inline {^eco route: (.*)$} $text] {
      say "eco round $round: $line"
    }
    if {![regexp -line {^eco route: stopped} $text]} break
    if {$try == 4} {
      error "eco: the round's route stopped on pins without access points in four sessions"
    }
    set routing $out/${stage}_r$round.odb
  }
  file delete $out/${stage}_r${round}_func.odb $out/${stage}_r${round}_shift.odb

  # Route the nets left in violation again in a session of their own, from the written database. In a
  # tile's test round the router kept 34 violations through 64 passes, and three more routes in its own
  # session ended at 34 again, while a new session cleared them.
  set text [session ${stage}_clean_r$round flow/eco_clean.tcl ECO_DB=$out/${stage}_r$round.odb ECO_STAGE=$stage]
  foreach line [regexp -all -line -inline {^eco clean: .*$} $text] {
    say "eco round $round: $line"
  }
  # Time the round's result only where another round may follow, since the final stage extracts and times it
  # again at every corner.
  if {$round < $last_round} {
    extract r$round $out/${stage}_r$round.odb
    set found [misses r$round $out/${stage}_r$round.odb]
  } else {
    say "eco round $round: the last round; the final stage times its result"
    set found {}
  }
  if {$round_db ne $source_db} {
    file delete $round_db
  }
  set round_db $out/${stage}_r$round.odb
}
if {[llength $found]} {
  say "eco: left after round $last_round: [join $found {, }]"
} else {
  file delete $out/reports/${stage}_paths_func.rpt $out/reports/${stage}_paths_shift.rpt
}
close $report
if {$round_db ne $source_db} {
  file rename -force $round_db $out/$stage.odb
} else {
  file copy -force $source_db $out/$stage.odb
  file mtime $out/$stage.odb [clock seconds]
}
