# Scan test netlist and chain trace
set layout $::env(SCAN_LAYOUT)
set out_dir $::env(SCAN_NETLIST_DIR)
set fault_chain [expr {[info exists ::env(SCAN_FAULT_CHAIN)] ? $::env(SCAN_FAULT_CHAIN) : ""}]
set chain_count 16

# Kit and SRAM views, then the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $layout
set db [ord::get_db]
set block [ord::get_db_block]
puts "scan netlist: [llength [$block getInsts]] instances in $layout"

# Physical cells: masters with power pins only (taps, fill, decaps)
set physical {}
set logical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical || [dict exists $logical $name]} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins} {
    dict set logical $name $master
  } else {
    lappend physical $name
  }
}
puts "scan netlist: physical cells left out: $physical"

# Loads of a net that continue a chain: a scan flop's SI, or a buffer, delay cell (HB*) or inverter
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDF} $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend loads [list [expr {[string match INV* $master_name] ? "inverter" : "buffer"}] $inst]
    }
  }
  return $loads
}

# Next stage of a chain: the one SI pin or scan output reached through buffers and inverters, with the inversions on the way
proc next_stage {net out_net} {
  set found {}
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
    set next {}
    foreach item $frontier {
      lassign $item candidate inversions
      if {$candidate eq $out_net} {
        lappend found [list port $out_net $inversions]
      }
      foreach load [chain_loads $candidate] {
        lassign $load kind inst
        if {$kind eq "flop"} {
          lappend found [list flop $inst $inversions]
        } else {
          lappend next [list [[$inst findITerm Y] getNet] [expr {$inversions + ($kind eq "inverter")}]]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Trace each chain from scan_in to scan_out
set chain_file [open $out_dir/chains.txt w]
set chain_flops {}
set failures 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
    puts "FAIL: chain $chain has no connected scan_in or scan_out port"
    incr failures
    continue
  }
  set out_net [$out_port getNet]
  set net [$in_port getNet]
  set flops {}
  set inversions 0
  set falling 0
  set ended 0
  while {!$ended} {
    set found [next_stage $net $out_net]
    if {[llength $found] != 1} {
      puts "FAIL: chain $chain: [llength $found] next stages after [llength $flops] flops"
      incr failures
      break
    }
    lassign [lindex $found 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$object in $flops} {
      puts "FAIL: chain $chain: loop at [$object getName]"
      incr failures
      break
    }
    lappend flops $object
    if {[string match SDFL* [[$object getMaster] getName]]} {
      incr falling
    }

    # Each flop inverts: SI is stored, QN drives the next stage
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts "FAIL: chain $chain: QN of [$object getName] is open"
      incr failures
      break
    }
  }
  if {!$ended} {
    continue
  }
  set length [llength $flops]
  set parity [expr {$inversions % 2}]
  puts $chain_file "$chain $length $parity"
  dict set chain_flops $chain $flops
  puts "scan netlist: chain $chain: $length flops ($falling falling-edge first), inversion parity $parity"
}
close $chain_file
if {$failures} {
  puts "FAIL: $failures chains could not be traced"
  exit 1
}

# Low-Vt cells take the models of their regular-Vt equivalents
set wrappers [open $out_dir/vt_cells.v w]
puts $wrappers "// Low-Vt cells as their regular-Vt equivalents"
dict for {name master} $logical {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base]} {
    continue
  }
  set ports {}
  set declarations {}
  set connections {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    lappend ports $pin
    lappend declarations "  [string tolower [$mterm getIoType]] $pin;"
    lappend connections ".$pin\($pin\)"
  }
  puts $wrappers "module $name ([join $ports {, }]);"
  puts $wrappers [join $declarations "\n"]
  puts $wrappers "  ${base}_ASAP7_75t_R regular ([join $connections {, }]);"
  puts $wrappers "endmodule"
}
close $wrappers

# Netlist without physical cells
write_verilog -remove_cells $physical $out_dir/tme.v
puts "scan netlist: written to $out_dir/tme.v"

# Faulty copy: the SI pin of the middle flop of one chain tied low
if {$fault_chain ne ""} {
  set flops [dict get $chain_flops $fault_chain]
  set position [expr {[llength $flops] / 2}]
  set flop [lindex $flops $position]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_fault_tie]
  set tie_net [odb::dbNet_create $block scan_fault_low]
  [$tie findITerm L] connect $tie_net
  set scan_in_pin [$flop findITerm SI]
  $scan_in_pin disconnect
  $scan_in_pin connect $tie_net
  file mkdir $out_dir/fault
  write_verilog -remove_cells $physical $out_dir/fault/tme.v
  puts "scan netlist: fault: chain $fault_chain, SI of [$flop getName] (flop [expr {$position + 1}] of [llength $flops]) tied low, written to $out_dir/fault/tme.v"
}
