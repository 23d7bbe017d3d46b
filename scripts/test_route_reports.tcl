# Check the congestion report reader on known reports
# A report with an edge used past its tracks must count it, and a report whose entries give no
# capacity and usage must stop the reader. Exits 1 if either case is read wrongly.

source flow/common/route_reports.tcl

set failures 0
set over [edges_over_tracks tests/cases/congestion_over.rpt]
if {$over != 1} {
  puts "route reports: FAIL, tests/cases/congestion_over.rpt gave $over edges past their tracks, not 1"
  incr failures
} else {
  puts "route reports: pass, tests/cases/congestion_over.rpt gave 1 edge past its tracks"
}
if {[catch {edges_over_tracks tests/cases/congestion_unreadable.rpt} message]} {
  puts "route reports: pass, tests/cases/congestion_unreadable.rpt stopped the reader ($message)"
} else {
  puts "route reports: FAIL, tests/cases/congestion_unreadable.rpt was read as $message"
  incr failures
}
exit [expr {$failures ? 1 : 0}]
