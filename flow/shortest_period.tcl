# The shortest clock period at which a routed layout meets setup at one corner: the constraints are read again at each
# trial period (they take TME_PERIOD_PS, and scale the setup uncertainty and the port budgets with it), and the
# period is found by bisection to within 0.5 ps between a period that fails and one that meets.
#
# Environment:
#   LAYOUT_DEF   the routed layout
#   SPEF         its parasitics at the corner, or "placement" for placement estimates
#   SDC          constraints that read TME_PERIOD_PS
#   TME_CORNER   slow (default), typical or fast
#   TME_PERIOD_PS the period that the layout was built for (the upper end of the search)
foreach name {LAYOUT_DEF SPEF SDC TME_PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set files [list $::env(LAYOUT_DEF) $::env(SDC)]
if {$::env(SPEF) ne "placement"} {
  lappend files $::env(SPEF)
}
foreach file $files {
  if {![file readable $file]} {
    puts "FAIL: no readable file '$file'"
    exit 1
  }
}
source [file dirname [info script]]/views.tcl
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
set design_period $::env(TME_PERIOD_PS)

# Worst setup slack at one period
proc setup_slack {period} {
  set ::env(TME_PERIOD_PS) $period
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set read_period [get_property [get_clocks clk] period]
  if {abs($read_period - $period) > 0.01} {
    puts "FAIL: the constraints gave a period of $read_period ps for $period ps; they do not read TME_PERIOD_PS"
    exit 1
  }
  return [sta::worst_slack -max]
}
read_sdc $::env(SDC)
if {$::env(SPEF) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}

set high $design_period
set slack [setup_slack $high]
puts [format "period %.1f ps: worst setup slack %.1f ps" $high $slack]
if {$slack < 0} {
  puts "FAIL: setup is not met at the design period of $high ps"
  exit 1
}
# A period that fails: step down by the slack found, and further until one fails
set low [expr {$high - max($slack, 10.0)}]
while {1} {
  set slack [setup_slack $low]
  puts [format "period %.1f ps: worst setup slack %.1f ps" $low $slack]
  if {$slack < 0} {
    break
  }
  set high $low
  set low [expr {$low - 20.0}]
  if {$low < 100.0} {
    puts "FAIL: setup met at every period down to 100 ps; the search found no failing period"
    exit 1
  }
}
while {$high - $low > 0.5} {
  set middle [expr {($high + $low) / 2.0}]
  set slack [setup_slack $middle]
  puts [format "period %.1f ps: worst setup slack %.1f ps" $middle $slack]
  if {$slack < 0} {
    set low $middle
  } else {
    set high $middle
  }
}
set slack [setup_slack $high]
puts [format "shortest period at %s: %.1f ps (%.0f MHz), worst setup slack %.1f ps there; %.1f ps fails" \
  $corner_name $high [expr {1e6 / $high}] $slack $low]
