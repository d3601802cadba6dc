# Fault case of the scan enable repair: a limit that no repair can meet must stop the flow

# Reads the global-routed database of a build whose flow ran the repair (C0) at the slow corner with the functional
# constraints and routes it globally. The repair must first pass on it as it is; then the scan_en port gets a slew
# limit of 1 ps (below the input transition that the constraints give it, which no buffer can change), and the repair
# must report the pins left over the limit and stop. Exit 0 only if both happen.
source $::env(TME_ROOT)/flow/liberty.tcl
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30
if {[catch {source $::env(TME_ROOT)/flow/test_enable_repair.tcl} message]} {
  puts "test-enable-repair-fault: FAIL: the repair stopped on the good layout: $message"
  exit 1
}
puts "test-enable-repair-fault: the repair passed on the layout as it is"
set_max_transition 1 [get_ports scan_en]
if {[catch {source $::env(TME_ROOT)/flow/test_enable_repair.tcl} message]} {
  if {[string match "*stay over the slew limit with scan_en free*" $message]} {
    puts "test-enable-repair-fault: PASS: the repair stopped: $message"
    exit 0
  }
  puts "test-enable-repair-fault: FAIL: the repair stopped for another reason: $message"
  exit 1
}
puts "test-enable-repair-fault: FAIL: the repair passed a port held to a slew of 1 ps"
exit 1
