# Setup slack by path class at one corner: the worst path to every timed endpoint, sorted by where it starts (input
# port, register or SRAM) and where it ends (output port, register or SRAM input), with the worst slack, the number of
# endpoints, those under zero and those under the repair margin of each class.
#
# Environment:
#   LAYOUT_ODB or LAYOUT_DEF  the layout (a stage database of the flow, or a DEF)
#   SDC                       constraints
#   PARASITICS                a SPEF file; "placement" for placement estimates; "global_routing" to route a stage
#                             database again as the flow's global route stage does and time it on that route
#   TME_CORNER                slow (default), typical or fast
#   TME_MARGIN_PS             the margin counted against (42 ps unless given)
#   TME_PERIOD_PS             another period, which the project's constraints read
# Every endpoint must fall in a class and every class line is printed, with "none" where it has no endpoint.
foreach name {SDC PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if {[info exists ::env(LAYOUT_ODB)] && $::env(LAYOUT_ODB) ne ""} {
  set layout $::env(LAYOUT_ODB)
} elseif {[info exists ::env(LAYOUT_DEF)]} {
  set layout $::env(LAYOUT_DEF)
} else {
  puts "FAIL: neither LAYOUT_ODB nor LAYOUT_DEF is set"
  exit 1
}
set parasitics $::env(PARASITICS)
foreach file [list $layout $::env(SDC)] {
  if {![file readable $file]} {
    puts "FAIL: no readable file '$file'"
    exit 1
  }
}
if {$parasitics ni {placement global_routing} && ![file readable $parasitics]} {
  puts "FAIL: PARASITICS is neither placement, global_routing nor a readable SPEF: '$parasitics'"
  exit 1
}
if {[file extension $layout] eq ".odb"} {
  source [file dirname [info script]]/liberty.tcl
  read_db $layout
} else {
  source [file dirname [info script]]/views.tcl
  read_def $layout
}
set margin [expr {[info exists ::env(TME_MARGIN_PS)] ? $::env(TME_MARGIN_PS) : 42.0}]

# Constraints as after the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set platform $::env(FLOW_HOME)/platforms/asap7
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  # The flow's layers and reserves (the platform's, then the project's hook) and the stage's route arguments
  source $platform/setRC.tcl
  set_routing_layers -clock M4-M7
  set_routing_layers -signal M2-M7
  source [file dirname [info script]]/grt_layers.tcl
  pin_access
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}

# Kind of a path's start or end pin: a port, an SRAM or a register
proc kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    return SRAM
  }
  return register
}

# The worst setup path of every endpoint
set classes {}
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [expr {[get_property $end slack] * 1.0}]
  set start_pin [get_property $end startpoint]
  set start [get_full_name $start_pin]
  set finish [get_full_name [$end pin]]
  set class "[kind $start_pin] to [kind [$end pin]]"
  if {![dict exists $classes $class]} {
    dict set classes $class [list 1e30 0 0 0 ""]
  }
  lassign [dict get $classes $class] worst endpoints failing under worst_end
  incr endpoints
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $margin} {
    incr under
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_end "$start -> $finish"
  }
  dict set classes $class [list $worst $endpoints $failing $under $worst_end]
  incr count
}
if {!$count} {
  puts "FAIL: no timed endpoint"
  exit 1
}

set period [get_property [get_clocks clk] period]
puts [format "path classes: corner %s, period %.1f ps, parasitics %s, margin %.0f ps, %d endpoints" \
  $corner_name $period [expr {$parasitics in {placement global_routing} ? $parasitics : "SPEF"}] $margin $count]
foreach start {register SRAM port} {
  foreach finish {register SRAM port} {
    set class "$start to $finish"
    if {[dict exists $classes $class]} {
      lassign [dict get $classes $class] worst endpoints failing under worst_end
      puts [format "class %-20s worst %7.1f ps, %6d endpoints, %5d under 0, %5d under %.0f ps; worst %s" \
        "$class:" $worst $endpoints $failing $under $margin $worst_end]
      dict unset classes $class
    } else {
      puts [format "class %-20s none" "$class:"]
    }
  }
}
if {[dict size $classes]} {
  puts "FAIL: endpoints outside the classes: [dict keys $classes]"
  exit 1
}
puts [format "worst slack all: %.1f ps" [sta::worst_slack -max]]
