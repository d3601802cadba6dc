# After global routing: stop the flow unless the global route ends without overflow

# The repairs after the first global route add buffers and resize cells, and the incremental updates that follow them
# reroute only a few passes around each new overflow. So the nets are routed once more as a whole on the repaired
# netlist, with up to 100 rounds, and the guides for detailed routing are written again from it. The overflow counts
# the tracks by which gcell edges exceed their adjusted capacity. A route that prints no total stops the flow too,
# since then nothing was checked.

# C0 first brings its SLVT share down (flow/vt_recover.tcl) and repairs the slew of the scan enable network
# (flow/test_enable_repair.tcl); A0 and B0 do neither
if {[info exists ::env(TME_SLVT_TARGET_PCT)] && $::env(TME_SLVT_TARGET_PCT) ne ""} {
  source $::env(TME_ROOT)/flow/vt_recover.tcl
}
if {$::env(TME_TEST_ENABLE_REPAIR)} {
  source $::env(TME_ROOT)/flow/test_enable_repair.tcl
}

set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $report

# The route's own output is kept and read: its final congestion table ends with a line
# "Total <resource> <demand> <usage>% <max H> / <max V> / <total overflow>".
utl::teeStringBegin
global_route -congestion_iterations 100 -congestion_report_file $report -verbose
set output [utl::teeStringEnd]
write_guides $::env(RESULTS_DIR)/route.guide

set table_seen 0
set overflow ""
foreach line [split $output "\n"] {
  if {[string match "*Final congestion report*" $line]} {
    set table_seen 1
  } elseif {$table_seen && [regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> max_h max_v total]} {
    set overflow $total
  }
}
if {$overflow eq ""} {
  error "TME: the global route printed no final congestion table with a total; the overflow is not known"
}
puts "TME: global route overflow $overflow tracks after the route of the repaired netlist"
if {$overflow > 0 && ![info exists ::env(TME_ALLOW_OVERFLOW)]} {
  error "TME: global route ends with an overflow of $overflow tracks; detailed routing is not started (see $report)"
}
