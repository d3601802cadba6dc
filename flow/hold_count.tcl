# Hold cells of a placed database by endpoint class, scan-in links by clock leaf, and timing in both modes
#
# Run in the flow's environment on a database after the clock tree (LAYOUT_ODB), in one mode (SDC, the mode's
# constraints file):
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=... run RUN_SCRIPT=flow/hold_count.tcl LAYOUT_ODB=... SDC=...
# Hold cells are the instances that hold repair inserted (names hold*). Each is counted at the pin class where its
# chain of hold cells ends: SI (scan input of a flop), D (other flop input), SRAM (macro input), port (output port),
# other. A scan-in link is a flop's SI pin and the flop that drives it (through buffers and hold cells); it crosses
# leaves when the two flops' clock pins are on different nets. Timing is on placement parasitics (or on SPEF, the
# extracted parasitics of a routed database), with the clock tree propagated, at the flow's corners. Fails on a missing file, no hold cell or a link that cannot be traced.

source $::env(SCRIPTS_DIR)/load.tcl
foreach name {LAYOUT_ODB SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $name not given or missing"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics where given (SPEF, of a routed database), else the placement estimate
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    puts "FAIL: SPEF $::env(SPEF) missing"
    exit 1
  }
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set area_unit [expr {double([$block getDbUnitsPerMicron]) ** 2}]

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / $::area_unit}]
}

# Class of a load pin at the end of a hold chain
proc load_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return SRAM
  }
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    return [expr {$pin eq "SI" ? "SI" : "D"}]
  }
  return other
}

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# Classes reached from a hold cell's output, through further hold cells
proc hold_classes {inst} {
  set classes {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {open}
  }
  if {[llength [$net getBTerms]]} {
    lappend classes port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold $load]} {
      lappend classes {*}[hold_classes $load]
    } else {
      lappend classes [load_class $iterm]
    }
  }
  return [lsort -unique $classes]
}

# Hold cells by class; a cell whose chain ends at pins of several classes goes to the first of SRAM SI D port other
set classes {SI D SRAM port other}
foreach class $classes {
  set cells($class) 0
  set area($class) 0.0
  set chains($class) 0
}
set masters {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set reached [hold_classes $inst]
  set class other
  foreach candidate $classes {
    if {$candidate in $reached} {
      set class $candidate
      break
    }
  }
  incr cells($class)
  set area($class) [expr {$area($class) + [master_area [$inst getMaster]]}]
  dict incr masters [[$inst getMaster] getName]

  # A chain starts at a hold cell whose input is not driven by another hold cell
  set driven_by_hold 0
  set input [[$inst findITerm A] getNet]
  if {$input ne "NULL"} {
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
        set driven_by_hold 1
      }
    }
  }
  if {!$driven_by_hold} {
    incr chains($class)
  }
}
if {![dict size $masters]} {
  puts "FAIL: no hold cell in $::env(LAYOUT_ODB)"
  exit 1
}
set total_cells 0
set total_area 0.0
foreach class $classes {
  puts [format "hold class %-5s cells %6d chains %6d area %8.2f um2" $class $cells($class) $chains($class) $area($class)]
  incr total_cells $cells($class)
  set total_area [expr {$total_area + $area($class)}]
}
puts [format "hold total cells %d area %.2f um2" $total_cells $total_area]
foreach {name count} [lsort -stride 2 -index 0 $masters] {
  puts "hold master $name $count"
}

# Standard cells of the design, taps and macros left out
set design_cells 0
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAP|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr design_cells
  set design_area [expr {$design_area + [master_area $master]}]
}
puts [format "design standard cells %d area %.2f um2" $design_cells $design_area]

# Delay cells (HB*) on instances that hold repair did not insert: hold repair also resizes a buffer already on a hold
# path into a delay cell; any other step that chose them would show here too
set elsewhere {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]] && ![is_hold $inst]} {
    lappend elsewhere [$inst getName]
  }
}
puts "hold delay cells on other instances [llength $elsewhere] [lrange $elsewhere 0 9]"

# Scan-in links: the flop that drives each SI pin, through buffers, inverters and hold cells
proc driving_flop {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return port
    }
    set inst [$driver getInst]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
proc hold_cells_before {net} {
  set count 0
  set ::link_area 0.0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_hold $driver]} {
      break
    }
    incr count
    set ::link_area [expr {$::link_area + [master_area [$driver getMaster]]}]
    set net [[$driver findITerm A] getNet]
  }
  return $count
}
set links 0
set crossing 0
set port_links 0
foreach kind {same cross} {
  set fixed($kind) 0
  set fixed_cells($kind) 0
  set fixed_area($kind) 0.0
}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set source [driving_flop $net]
  if {$source eq ""} {
    puts "FAIL: the scan input of [$inst getName] is not driven by a flop or a port"
    exit 1
  }
  set count [hold_cells_before $net]
  if {$source eq "port"} {
    incr port_links
    continue
  }
  incr links
  set kind same
  if {[[[$source findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} {
    set kind cross
    incr crossing
  }
  if {$count} {
    incr fixed($kind)
    incr fixed_cells($kind) $count
    set fixed_area($kind) [expr {$fixed_area($kind) + $::link_area}]
  }
}
puts "scan links $links between flops, $port_links from ports, $crossing between different leaves"
foreach kind {same cross} {
  puts [format "scan links %s-leaf with hold cells %d, hold cells on them %d, area %.2f um2" $kind $fixed($kind) \
          $fixed_cells($kind) $fixed_area($kind)]
}

# Timing of the mode: all endpoints, and the scan-in endpoints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set si_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SI"]
report_checks -path_delay min -to $si_pins -format end -group_path_count 3
report_checks -path_delay max -to $si_pins -format end -group_path_count 3
set worst_hold ""
set worst_setup ""
foreach pin $si_pins {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
  }
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
  }
}
puts [format "mode %s: setup WNS %.1f hold WNS %.1f; at %d SI pins setup WNS %.1f hold WNS %.1f" [file rootname [file tail $::env(SDC)]] \
        [sta::worst_slack -max] [sta::worst_slack -min] [llength $si_pins] $worst_setup $worst_hold]
