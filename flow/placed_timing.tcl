# Placed timing report
source [file dirname [info script]]/views.tcl
read_def $::env(LAYOUT_DEF)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Path groups by interface
group_path -name input_to_register -from [all_inputs]
group_path -name register_to_output -to [all_outputs]
group_path -name input_to_output -from [all_inputs] -to [all_outputs]
set period [get_property [get_clocks clk] period]
puts [format "period %.1f ps" $period]

# Worst setup slack of each group at SS
foreach group {clk input_to_register register_to_output input_to_output} {
  set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    puts [format "worst slack %-20s %8.1f ps" $group [get_property [lindex $paths 0] slack]]
  } else {
    puts [format "worst slack %-20s %8s" $group "none"]
  }
}
puts [format "worst slack %-20s %8.1f ps" all [sta::worst_slack -max]]

# Worst path of each group, when asked for
if {[info exists ::env(TME_PATHS)] && $::env(TME_PATHS)} {
  report_checks -path_delay max -group_path_count 1 -digits 1
}

# Endpoints under the repair margin
set margin 42.0
set under 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
  incr under
}
puts "endpoints with less than [format %.0f $margin] ps of setup slack: $under"

# Utilization: standard cells and SRAMs over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "standard cells %.1f um2, SRAMs %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
