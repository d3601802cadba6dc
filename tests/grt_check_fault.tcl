# Fault case of the global route check: the routed design's global route, with half of every layer held back, must stop

# Reads the global-routed database of a build, holds back 50% of each routing layer, and runs the flow's check, which
# must then report an overflow and stop. Exit 0 only if it did.
read_db $::env(LAYOUT_ODB)
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.5
}
set_routing_layers -signal M2-M7 -clock M4-M7
if {[catch {source $::env(TME_ROOT)/flow/grt_check.tcl} message]} {
  if {[string match "*ends with an overflow of*" $message]} {
    puts "grt-check-fault: PASS: the check stopped: $message"
    exit 0
  }
  puts "grt-check-fault: FAIL: the check stopped for another reason: $message"
  exit 1
}
puts "grt-check-fault: FAIL: the check passed a route with half of every layer held back"
exit 1
