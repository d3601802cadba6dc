# SRAM clocks and timing repair after the tree

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Balance the taps: the tree builder balances each tap's tree alone, so the earlier taps get delay buffers ahead of them
proc tap_latency {tap} {
  set total 0.0
  set sinks [dict get $::tme_tap_sinks $tap]
  foreach inst $sinks {
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks]}]
}
if {[info exists ::tme_tap_sinks]} {
  unset_dont_touch [get_cells clock_tap_*_buffer]
  unset_dont_touch [get_nets clock_hub]

  # One buffer at a time on the earliest tap, while that narrows the spread of the taps
  set step 25.0
  set added 0
  set previous ""
  while {$added < 12} {
    estimate_parasitics -placement
    set latencies [dict map {tap sinks} $::tme_tap_sinks {tap_latency $tap}]
    puts "TME: tap latencies [dict map {tap value} $latencies {format %.1f $value}]"
    if {$previous ne ""} {
      set step [expr {max(5.0, [dict get $latencies $previous] - $before)}]
    }
    set earliest [lindex [lsort -stride 2 -index 1 -real $latencies] 0]
    set spread [expr {[tcl::mathfunc::max {*}[dict values $latencies]] - [dict get $latencies $earliest]}]
    set after [dict replace $latencies $earliest [expr {[dict get $latencies $earliest] + $step}]]
    if {[tcl::mathfunc::max {*}[dict values $after]] - [tcl::mathfunc::min {*}[dict values $after]] >= $spread} {
      break
    }
    set before [dict get $latencies $earliest]
    set previous $earliest
    set name clock_tap_${earliest}_delay_$added
    insert_buffer -buffer_cell $::env(TME_CLOCK_DELAY_BUFFER) -load_pins [get_pins clock_tap_${earliest}_buffer/A] -buffer_name $name -net_name ${name}_net
    incr added
  }
  puts "TME: $added delay buffers put ahead of the taps"
  set_dont_touch [get_cells {clock_tap_*_buffer clock_tap_*_delay_*}]
  set_dont_touch [get_nets clock_hub]
}

# Whether a net is on the free-running tree: its drivers up to the clock port are buffers and inverters only.
# An SRAM hung on a leaf behind a clock gate would lose every edge that the gate blocks.
proc tme_ungated_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CLKBUF)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Leaf drivers of the free-running register tree: buffers and inverters with a flop clock pin among their loads
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {[tme_ungated_net [$input getNet]]} {
        lappend leaves $inst
      }
      break
    }
  }
}
if {![llength $leaves]} {
  error "no leaf buffer of the register tree found"
}

# Hang each SRAM clock pin on the register tree: a buffer fed from the input of the nearest leaf buffer drives it alone.
# The SRAM's clock pin is as heavy as a whole leaf cluster, so its buffer is a strong one.
set master [$db findMaster $::env(TME_SRAM_CLOCK_BUFFER)]
set index 0
foreach entry $::tme_sram_clock_pins {
  lassign $entry inst_name pin_name
  set sram [$block findInst $inst_name]
  set clock_pin [$sram findITerm $pin_name]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "no shape for $inst_name/$pin_name"
  }
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $master clock_sram_buffer_$index]
  set net [odb::dbNet_create $block clock_sram_$index]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net

  # Beside the leaf buffer whose input it shares, so that the strong buffer, not the tree's driver of that net, drives
  # the wire to the SRAM: placed beside the pin, the buffer left that wire (up to 70 um) on the tree's net, and the SRAM
  # clock pins arrived up to 88 ps after the earliest flop at SS (run route 5)
  lassign [$best getLocation] leaf_x leaf_y
  $buffer setLocation [expr {$leaf_x + [[$best getMaster] getWidth]}] $leaf_y
  $buffer setPlacementStatus PLACED
  puts [format "TME: %s/%s driven from beside %s, %.1f um away" $inst_name $pin_name [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

# Optionally an earlier SRAM clock: each buffer moves to the tree net that brings its SRAM clock pin to a target arrival
if {[info exists ::env(TME_SRAM_CLOCK_EARLY)] && $::env(TME_SRAM_CLOCK_EARLY) ne ""} {
  source [file dirname [info script]]/sram_clock_early.tcl
}
set_dont_touch [get_cells clock_sram_buffer_*]
detailed_placement

# Scan chains ordered again by clock leaf, now that the leaves exist (TME_SCAN_ORDER=1; release 1.0 keeps the order of
# the stitch after global placement)
if {[info exists ::env(TME_SCAN_ORDER)] && $::env(TME_SCAN_ORDER)} {
  source $::env(TME_ROOT)/flow/scan_order.tcl
}

# Constraints again, now with the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(TME_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup repair with the margin that the 1000 ps revision needs
repair_timing -setup -setup_margin $::env(TME_SETUP_MARGIN) -repair_tns 100

# Delay cells for hold repair alone (TME_HOLD_CELLS; release 1.0 has none), allowed after setup repair
source $::env(TME_ROOT)/flow/hold_cells.tcl

# Hold margins by endpoint class (TME_HOLD_MARGINS = classes), else one margin for all
if {$::env(TME_HOLD_MARGINS) eq "classes"} {
  source $::env(TME_ROOT)/flow/hold_margins.tcl
} elseif {$::env(TME_HOLD_MARGINS) ne "uniform"} {
  error "TME_HOLD_MARGINS is $::env(TME_HOLD_MARGINS), not classes or uniform"
}

# Hold repair with margin; the fast corner binds
repair_timing -hold -hold_margin $::env(TME_HOLD_MARGIN)

# Legalize the repair
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
