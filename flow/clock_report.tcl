# Clock insertion delay and skew at one corner
source [file dirname [info script]]/views.tcl
read_def $::env(LAYOUT_DEF)

# Constraints as after the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Routed parasitics where given, else estimates with the clock on its leaf layer
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The specification's limits
set insertion_limit 350.0
set skew_limit 80.0

# Every SRAM in the layout must be among the sinks
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set sram_count [llength $srams]

# Late arrival of the rising edge at every register and SRAM clock pin, derates included
set latencies {}
set sram_seen 0
set sram_latencies {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  lappend latencies [list $arrival [get_full_name $pin]]
  if {[get_full_name [$pin instance]] in $srams} {
    incr sram_seen
    lappend sram_latencies $arrival
  }
}
if {![llength $latencies]} {
  puts "FAIL: no clock sinks found"
  exit 1
}
if {$sram_seen != $sram_count} {
  puts "FAIL: $sram_seen of $sram_count SRAM clock pins are clocked"
  exit 1
}

# Insertion delay and skew over all sinks
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]
set sram_latencies [lsort -real $sram_latencies]
puts [format "corner %s: %d sinks, %d of them SRAM clock pins" $corner_name [llength $latencies] $sram_seen]
puts [format "earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "latest %.1f ps at %s" $latest $latest_pin]
puts [format "SRAM clock pins from %.1f to %.1f ps" [lindex $sram_latencies 0] [lindex $sram_latencies end]]
puts [format "insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" $latest $insertion_limit $skew $skew_limit]

# Verdict
if {$latest > $insertion_limit || $skew > $skew_limit} {
  puts "FAIL: clock at $corner_name"
  exit 1
}
puts "PASS: clock at $corner_name"
