# Readers of the router's reports

# Count the entries of a congestion or violation report
proc report_entries {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [regexp -all {violation type:} [read $report]]
  close $report
  return $count
}

# Count the gcell edges whose usage passes their tracks
# The congestion report also lists edges that only reach into the room kept back for detailed
# routing, with a usage equal to the capacity that it prints. Those go on to detailed routing.
proc edges_over_tracks {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set text [read $report]
  close $report
  set entries [regexp -all {violation type:} $text]
  set readable [regexp -all {capacity:[0-9]+ usage:[0-9]+} $text]
  if {$readable != $entries} {
    error "route: $file has $entries entries, of which $readable give capacity and usage"
  }
  set over 0
  foreach {match capacity usage} [regexp -all -inline {capacity:([0-9]+) usage:([0-9]+)} $text] {
    if {$usage > $capacity} {
      incr over
    }
  }
  return $over
}
