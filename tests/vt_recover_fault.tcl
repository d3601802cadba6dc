# Fault case of the SLVT share step: a share over 25% that no swap can lower must stop the flow

# Reads the global-routed database of a build whose flow ran the step (C0) at the slow corner with the functional
# constraints and routes it globally. The step must first pass on it as it is; then combinational LVT and RVT cells are
# swapped to SLVT until the share is over 25%, the step may swap back only cells with more setup slack than any path
# has, and it must report the share and stop. Exit 0 only if both happen.
source $::env(TME_ROOT)/flow/liberty.tcl
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30
if {[catch {source $::env(TME_ROOT)/flow/vt_recover.tcl} message]} {
  puts "vt-recover-fault: FAIL: the step stopped on the good layout: $message"
  exit 1
}
puts "vt-recover-fault: the step passed on the layout as it is"
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[lindex [tme_slvt_share] 2] > 26.0} {
    break
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} $base]} {
    continue
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {![llength $twin]} {
    continue
  }
  replace_cell [get_cells [$inst getName]] [lindex $twin 0]
  incr swapped
  if {$swapped % 500 == 0} {
    puts "vt-recover-fault: $swapped cells swapped to SLVT"
  }
}
puts [format "vt-recover-fault: %d cells swapped to SLVT, share %.2f%%" $swapped [lindex [tme_slvt_share] 2]]
set ::env(TME_VT_RECOVER_SLACK) 1e9
if {[catch {source $::env(TME_ROOT)/flow/vt_recover.tcl} message]} {
  if {[string match "*is over the specification's 25%*" $message]} {
    puts "vt-recover-fault: PASS: the step stopped: $message"
    exit 0
  }
  puts "vt-recover-fault: FAIL: the step stopped for another reason: $message"
  exit 1
}
puts "vt-recover-fault: FAIL: the step passed a share over 25%"
exit 1
