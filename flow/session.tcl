# Sub-sessions of a stage

# Run a step in an OpenROAD session of its own, with its log in logs/, and return the log. Its timing lines
# are shown in this stage's log too. A session that stops on an error exits nonzero, and exec then stops
# this stage as well.
proc session {log script args} {
  global out
  puts "session $log: $script"
  file mkdir $out/logs
  exec env {*}$args openroad -no_init -exit $script > $out/logs/$log.log 2>@1
  set stream [open $out/logs/$log.log]
  set text [read $stream]
  close $stream
  foreach line [regexp -all -line -inline {^timing .*$} $text] {
    puts $line
  }
  return $text
}
