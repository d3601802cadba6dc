# After global routing: stop the flow unless the global route ends without overflow

# The routes are closed once more with an empty edit session, which writes the congestion report of the routes as
# they stand after the repairs. Each entry of the report is a gcell edge whose usage exceeds its adjusted capacity.
# A missing report stops the flow too, since then nothing was checked.
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $report
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report
if {![file exists $report]} {
  error "TME: global route wrote no congestion report ($report); the overflow is not known"
}
set channel [open $report r]
set text [read $channel]
close $channel
set edges 0
set tracks 0
foreach line [split $text "\n"] {
  if {[string match "violation type:*" $line]} {
    incr edges
  } elseif {[regexp {congestion:([0-9]+)} $line -> excess]} {
    incr tracks $excess
  }
}
puts [format "TME: global route overflow %d tracks on %d gcell edges (%s)" $tracks $edges $report]
if {$edges > 0 && ![info exists ::env(TME_ALLOW_OVERFLOW)]} {
  error "TME: global route ends with an overflow of $tracks tracks on $edges gcell edges; detailed routing is not started"
}
