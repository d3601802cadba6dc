# Timing at the SRAM inputs and clock pins at one corner: the SRAM clock pins' arrival against the registers', the hold
# check of every SRAM input by pin class (the macro's hold requirement, the SRAM clock against the launching register's
# clock, clock-to-output and data delay, hold buffers on the path), the hold buffers by the pin their chain ends at,
# and the worst setup slack of all paths, of the paths out of the SRAMs and of the paths into them. Reads a stage
# database (LAYOUT_ODB, in the flow's tool, which the path details need) or a DEF (LAYOUT_DEF), at TME_CORNER, with
# SPEF's parasitics or placement estimates.
if {[info exists ::env(LAYOUT_ODB)] && $::env(LAYOUT_ODB) ne ""} {
  set layout $::env(LAYOUT_ODB)
} elseif {[info exists ::env(LAYOUT_DEF)]} {
  set layout $::env(LAYOUT_DEF)
} else {
  set layout ""
}
foreach file [list $layout $::env(SDC)] {
  if {![file readable $file]} {
    puts "FAIL: no readable file '$file'"
    exit 1
  }
}
if {[file extension $layout] eq ".odb"} {
  source [file dirname [info script]]/liberty.tcl
  read_db $layout
} else {
  source [file dirname [info script]]/views.tcl
  read_def $layout
}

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

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# The SRAMs and their inputs by pin class (the port name without its bit index)
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [$inst getName] [[$inst getMaster] getName]
  }
}
if {![dict size $srams]} {
  puts "FAIL: no SRAM in the layout"
  exit 1
}
set sram_inputs {}
set sram_outputs {}
dict for {name master} $srams {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && [get_property $pin name] ne "clk"} {
      lappend sram_inputs $pin
    } elseif {$direction eq "output"} {
      lappend sram_outputs $pin
    }
  }
}

# Late rising clock edge at every register and SRAM clock pin, as flow/clock_report.tcl measures it
set registers {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set inst [get_full_name [$pin instance]]
  if {[dict exists $srams $inst]} {
    puts [format "sram clock %s %.1f ps" $inst $arrival]
    lappend sram_clock $arrival
  } else {
    lappend registers $arrival
  }
}
if {![info exists sram_clock] || [llength $sram_clock] != [dict size $srams]} {
  puts "FAIL: not every SRAM clock pin is clocked"
  exit 1
}
set registers [lsort -real $registers]
set sram_clock [lsort -real $sram_clock]
set all [lsort -real [concat $registers $sram_clock]]
puts [format "corner %s: registers' clock %.1f to %.1f ps, SRAM clock pins %.1f to %.1f ps, insertion %.1f ps, skew %.1f ps" \
  $corner_name [lindex $registers 0] [lindex $registers end] [lindex $sram_clock 0] [lindex $sram_clock end] \
  [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]

# Worst hold path into each SRAM input: hold requirement, SRAM clock minus the launching register's clock,
# clock-to-output, data delay without the hold buffers, hold buffers on the path, slack
set classes {}
foreach end [sta::find_timing_paths -path_delay min -to $sram_inputs -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [$end pin]
  set inst [get_full_name [$pin instance]]
  regsub {\[\d+\]$} [get_property $pin name] {} pin_class
  set class "[dict get $srams $inst] $pin_class"
  set points [$end points]
  set start [[lindex $points 0] pin]
  set output_arrival [[lindex $points 0] arrival]
  set hold_buffers 0
  set hold_delay 0.0
  set previous $output_arrival
  foreach point [lrange $points 1 end] {
    if {[string match hold*/Y [get_full_name [$point pin]]]} {
      incr hold_buffers
      set hold_delay [expr {$hold_delay + [$point arrival] - $previous}]
    }
    set previous [$point arrival]
  }
  if {$class ni $classes} {
    lappend classes $class
  }
  lappend values($class,slack) [ps [$end slack]]
  lappend values($class,requirement) [ps [$end margin]]
  lappend values($class,hold_buffers) $hold_buffers
  lappend values($class,data) [ps [expr {[$end data_arrival_time] - $output_arrival - $hold_delay}]]
  if {![$start is_top_level_port]} {
    set launch_clock [get_pins -quiet [get_full_name [$start instance]]/CLK]
    if {[llength $launch_clock]} {
      set launch [get_property $launch_clock arrival_min_rise]
      lappend values($class,skew) [format %.1f [expr {[ps [$end target_clk_arrival]] - $launch}]]
      lappend values($class,clock_to_output) [format %.1f [expr {[ps $output_arrival] - $launch}]]
    }
  }
}
if {![llength $classes]} {
  puts "FAIL: no hold check at an SRAM input"
  exit 1
}
puts "class: pins, hold requirement, worst and median slack, median SRAM clock (late) minus launch clock (early),"
puts "       median clock-to-output, median data delay without hold buffers, hold buffers on the worst paths, pins with one or more (ps)"
foreach class [lsort $classes] {
  set buffers $values($class,hold_buffers)
  set skews [expr {[info exists values($class,skew)] ? [median $values($class,skew)] : "-"}]
  set outputs [expr {[info exists values($class,clock_to_output)] ? [median $values($class,clock_to_output)] : "-"}]
  puts [format "hold %-28s %5d %5.1f %7.1f %7.1f %7s %7s %7.1f %6d %5d" $class [llength $buffers] \
    [tcl::mathfunc::max {*}$values($class,requirement)] [tcl::mathfunc::min {*}$values($class,slack)] \
    [median $values($class,slack)] $skews $outputs [median $values($class,data)] \
    [::tcl::mathop::+ 0 {*}$buffers] [llength [lsearch -all -not -exact $buffers 0]]]
}

# Hold buffers by the pins their chain ends at: follow each through hold buffers to its loads. A chain that ends at
# logic is counted as in front of an SRAM when that logic reaches an SRAM input within three gates.
proc chain_loads {inst} {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match hold* [$load getName]]} {
      lappend loads {*}[chain_loads $load]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend loads port
  }
  return $loads
}
proc reaches_sram {inst depth} {
  if {$depth > 3} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if {![$load isInputSignal]} {
        continue
      }
      if {[[$load_inst getMaster] isBlock]} {
        return 1
      }
      if {![regexp {^(SDF|DFF|ICG)} [[$load_inst getMaster] getName]] && [reaches_sram $load_inst [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set chains [dict create "SRAM input" 0 SI 0 D 0 "logic before an SRAM input" 0 port 0 other 0]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set ends {}
  foreach load [chain_loads $inst] {
    if {$load eq "port"} {
      lappend ends port
      continue
    }
    set load_inst [$load getInst]
    set pin_name [[$load getMTerm] getName]
    if {[[$load_inst getMaster] isBlock]} {
      lappend ends "SRAM input"
    } elseif {[regexp {^(SDF|DFF)} [[$load_inst getMaster] getName]]} {
      lappend ends [expr {$pin_name in {SI D} ? $pin_name : "other"}]
    } elseif {[reaches_sram $load_inst 1]} {
      lappend ends "logic before an SRAM input"
    } else {
      lappend ends other
    }
  }
  # A buffer whose chain ends at several classes counts once, by the first of this order
  foreach class {"SRAM input" SI D "logic before an SRAM input" port other} {
    if {$class in $ends} {
      dict incr chains $class
      break
    }
  }
}
dict for {class count} $chains {
  puts [format "hold buffers ending at %s: %d" $class $count]
}

# Worst setup slack over all path groups
proc worst_setup {args} {
  set worst ""
  foreach end [sta::find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return [format "%s ps at %s" [ps [$worst slack]] [get_full_name [$worst pin]]]
}
puts "setup worst: [worst_setup]"
puts "setup out of the SRAMs: [worst_setup -from $sram_outputs]"
puts "setup into the SRAMs: [worst_setup -to $sram_inputs]"
