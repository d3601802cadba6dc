# Slew and capacitance repair of the scan enable network, after the repairs of the global route stage
#
# The flow's constraints hold scan_en at 0 by case analysis, and timing analysis gives a constant net no slew, so
# neither repair_design nor setup repair sees the slew of the scan enable network: the scan chains' SE pins, the clock
# gates' test enables and the buffers between them and the port. Sign-off checks the slew limit on every pin, at SS
# too. Here scan_en is set free, the slew and capacitance of every net are repaired on the global route's parasitics
# with the flow's margins, scan_en is held at 0 again and the new buffers are legalized; the global route of the
# whole netlist that follows (flow/grt_check.tcl) routes them.
set enable_port [get_ports scan_en]
if {[llength $enable_port] != 1} {
  error "TME: no port scan_en; the scan enable network cannot be repaired"
}

unset_case_analysis $enable_port
estimate_parasitics -global_routing
set violators_before [sta::max_slew_violation_count]
report_check_types -max_slew -max_capacitance -violators -digits 1
set before [llength [get_cells *]]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set after [llength [get_cells *]]
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
set violators_after [sta::max_slew_violation_count]
puts "TME: scan enable repair with scan_en free: $violators_before pins over the slew limit before, $violators_after after, [expr {$after - $before}] cells added"
report_check_types -max_slew -max_capacitance -violators -digits 1
set_case_analysis 0 $enable_port
if {$violators_after > 0} {
  error "TME: $violators_after pins stay over the slew limit with scan_en free; detailed routing is not started"
}
