# Netlist of a layout for the equivalence check
set layout $::env(EQUIV_LAYOUT)
set out_dir $::env(EQUIV_NETLIST_DIR)
set removed_ports [expr {[info exists ::env(EQUIV_REMOVE_PORTS)] ? $::env(EQUIV_REMOVE_PORTS) : ""}]
set fault [expr {[info exists ::env(EQUIV_FAULT)] && $::env(EQUIV_FAULT)}]

# Read the database, or a DEF with the views the flow used
if {[file extension $layout] eq ".def"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram7_256x256.lef
  read_lef $lef_dir/fakeram7_64x28.lef
  read_def $layout
} else {
  read_db $layout
}
set db [ord::get_db]
set block [ord::get_db_block]

# Physical cells: masters with power pins only (taps, fill, decaps)
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    lappend physical [$master getName]
  }
}
puts "equiv: physical cells left out: $physical"

# Whole netlist, for the record
write_verilog -remove_cells $physical $out_dir/layout.v

# Take the named output ports off; their nets stay as inner wires
foreach name $removed_ports {
  set count 0
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name || [string match "$name\\\[*\\\]" $bterm_name]} {
      if {[$bterm getIoType] ne "OUTPUT"} {
        error "[$bterm getName] is not an output"
      }
      odb::dbBTerm_destroy $bterm
      incr count
    }
  }
  if {!$count} {
    error "no output port $name"
  }
  puts "equiv: $count bits of $name taken off"
}

# Register that drives a net, looking through buffers, delay cells (HB*) and inverters
proc driving_register {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master_name]} {
      return $inst
    }
    if {[regexp {^(INV|BUF|HB)} $master_name]} {
      return [driving_register [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

# Fault for the demonstration: invert the data input of the first register behind an output port
if {$fault} {
  set register ""
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set register [driving_register [$bterm getNet]]
      if {$register ne ""} {
        break
      }
    }
  }
  if {$register eq ""} {
    error "no register drives an output port"
  }
  set data_pin [$register findITerm D]
  set data_net [$data_pin getNet]
  set inverted_net [odb::dbNet_create $block fault_inverted_data]
  set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] fault_inverter]
  $data_pin disconnect
  [$inverter findITerm A] connect $data_net
  [$inverter findITerm Y] connect $inverted_net
  $data_pin connect $inverted_net
  puts "equiv: fault: data input of [$register getName] inverted, behind port [$bterm getName]"
}

# Netlist for the check
write_verilog -remove_cells $physical $out_dir/netlist.v
