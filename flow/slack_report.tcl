# Setup and hold slack at one corner, and the margin for the 1000 ps revision
source [file dirname [info script]]/views.tcl
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Routed parasitics where given, else estimates
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# Setup slack of every timed endpoint: register and SRAM data pins, and outputs
set period [get_property [get_clocks clk] period]
set slacks {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    lappend slacks $slack
  }
}
if {![llength $slacks]} {
  puts "FAIL: no timed endpoints"
  exit 1
}

# Worst and total negative slack
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]
set margin 42.0
set under 0
foreach slack $slacks {
  if {$slack < $margin} {
    incr under
  }
}
puts [format "corner %s, period %.1f ps, %d endpoints" $corner_name $period [llength $slacks]]
puts [format "setup worst %.1f ps, total %.1f ps" $setup_worst $setup_total]
puts [format "hold worst %.1f ps, total %.1f ps" $hold_worst $hold_total]
puts [format "endpoints with less than %.0f ps of setup slack: %d" $margin $under]

# Verdict: met at this period
if {$setup_worst < 0 || $hold_worst < 0} {
  puts "FAIL: timing at $corner_name, $period ps"
  exit 1
}
puts "PASS: timing at $corner_name, $period ps"
