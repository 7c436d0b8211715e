# Post-route ECO

source flow/open.tcl
source flow/session.tcl
set source_db $out/10_droute.odb
set report [open $out/reports/11_eco.txt w]

proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# extract a routed database (flow/extract.tcl)
proc extract {tag db} {
  global out
  session 11_eco_extract_$tag flow/extract.tcl CORNERS=ss EXTRACT_DB=$db EXTRACT_SPEF=$out/11_eco_$tag.spef
}

# slack and electrical misses of each mode, on its own constraints alone
proc misses {tag db} {
  global out
  set found {}
  foreach mode {func shift} {
    set text [session 11_eco_${tag}_$mode flow/eco_time.tcl ECO_DB=$db ECO_MODE=$mode ECO_TAG=$tag \
      ECO_SPEF=$out/11_eco_$tag.spef ECO_PATHS=$out/reports/11_eco_paths_$mode.rpt]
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

extract r0 $source_db
set found [misses r0 $source_db]
if {![llength $found]} {
  say "eco: no miss on the routed database; it passes on unchanged"
  close $report
  file delete $out/reports/11_eco_paths_func.rpt $out/reports/11_eco_paths_shift.rpt
  file copy -force $source_db $out/11_eco.odb
  # Date the copy now. It keeps its source's date, so make would take it as out of date and run the stage again.
  file mtime $out/11_eco.odb [clock seconds]
  exit
}

set round_db $source_db
for {set round 1} {$round <= $eco_rounds && [llength $found]} {incr round} {
  say "eco round $round: [join $found {, }]"
  set spef $out/11_eco_r[expr {$round - 1}].spef

  # repair the functional mode, then the shift mode on the database that the first one wrote
  session 11_eco_repair_r${round}_func flow/eco_repair.tcl ECO_MODE=func ECO_FOUND=[kinds $found func] ECO_SPEF=$spef \
    ECO_ROUND=$round ECO_DB=$round_db ECO_OUT=$out/11_eco_r${round}_func.odb
  session 11_eco_repair_r${round}_shift flow/eco_repair.tcl ECO_MODE=shift ECO_FOUND=[kinds $found shift] ECO_SPEF=$spef \
    ECO_ROUND=$round ECO_DB=$out/11_eco_r${round}_func.odb ECO_OUT=$out/11_eco_r${round}_shift.odb

  # Legalize and route again against the round's source database. A route that stops on a pin without an
  # access point writes its database with that pin's net unrouted, and a new session goes on from it.
  set routing $out/11_eco_r${round}_shift.odb
  for {set try 1} {1} {incr try} {
    set text [session 11_eco_route_r${round}_$try flow/eco_route.tcl ECO_SOURCE_DB=$round_db ECO_DB=$routing \
      ECO_OUT=$out/11_eco_r$round.odb]
    foreach {- line} [regexp -all -line -inline {^eco route: (.*)$} $text] {
      say "eco round $round: $line"
    }
    if {![regexp -line {^eco route: stopped} $text]} break
    if {$try == 4} {
      error "eco: the round's route stopped on pins without access points in four sessions"
    }
    set routing $out/11_eco_r$round.odb
  }
  file delete $out/11_eco_r${round}_func.odb $out/11_eco_r${round}_shift.odb

  # Route the nets left in violation again in a session of their own, from the written database. In a
  # tile's test round the router kept 34 violations through 64 passes, and three more routes in its own
  # session ended at 34 again, while a new session cleared them.
  set text [session 11_eco_clean_r$round flow/eco_clean.tcl ECO_DB=$out/11_eco_r$round.odb]
  foreach line [regexp -all -line -inline {^eco clean: .*$} $text] {
    say "eco round $round: $line"
  }
  # Time the round's result only where another round may follow, since the final stage extracts and times it
  # again at every corner.
  if {$round < $eco_rounds} {
    extract r$round $out/11_eco_r$round.odb
    set found [misses r$round $out/11_eco_r$round.odb]
  } else {
    say "eco round $round: the last round; the final stage times its result"
    set found {}
  }
  if {$round > 1} {
    file delete $round_db
  }
  set round_db $out/11_eco_r$round.odb
}
if {[llength $found]} {
  say "eco: left after $eco_rounds rounds: [join $found {, }]"
} else {
  file delete $out/reports/11_eco_paths_func.rpt $out/reports/11_eco_paths_shift.rpt
}
close $report
if {$round_db ne $source_db} {
  file rename -force $round_db $out/11_eco.odb
} else {
  file copy -force $source_db $out/11_eco.odb
  file mtime $out/11_eco.odb [clock seconds]
}
