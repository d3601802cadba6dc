# Netlist of the final layout for the reset simulation
set layout $::env(RESET_SIM_LAYOUT)
set out_dir $::env(RESET_SIM_NETLIST_DIR)
set fault_register $::env(RESET_SIM_FAULT_REGISTER)

# Read the database, or a DEF with the views the flow used
if {[file extension $layout] eq ".def"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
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
puts "reset-sim netlist: [llength [$block getInsts]] instances in $layout"

# Physical cells: masters with power pins only (taps, fill, decaps); the others are logic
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
puts "reset-sim netlist: physical cells left out: $physical"

# The kit's models cover the regular-Vt cells: the other Vt cells take the model of their regular-Vt equivalent
set wrappers [open $out_dir/vt_cells.v w]
puts $wrappers "// Cells of other Vt as their regular-Vt equivalents"
set wrapped 0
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
  incr wrapped
}
close $wrappers
puts "reset-sim netlist: $wrapped cells of other Vt mapped to regular-Vt models"

# Netlist without physical cells
write_verilog -remove_cells $physical $out_dir/tme.v
puts "reset-sim netlist: written to $out_dir/tme.v"

# Faulty copy: the named register takes its data input from its own output, so it keeps its power-up value through reset
set matches {}
foreach inst [$block getInsts] {
  if {[string match $fault_register [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend matches $inst
  }
}
if {[llength $matches] != 1} {
  puts "FAIL: [llength $matches] registers match $fault_register in the layout, not one"
  exit 1
}
set register [lindex $matches 0]
set fault_register [$register getName]
set master_name [[$register getMaster] getName]
set output_pin [$register findITerm QN]
set data_pin [$register findITerm D]
if {$output_pin eq "NULL" || $data_pin eq "NULL" || [$output_pin getNet] eq "NULL"} {
  puts "FAIL: $fault_register ($master_name) has no connected QN and D pins"
  exit 1
}
set held_net [odb::dbNet_create $block reset_sim_fault_held]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] reset_sim_fault_inverter]
[$inverter findITerm A] connect [$output_pin getNet]
[$inverter findITerm Y] connect $held_net
$data_pin disconnect
$data_pin connect $held_net
file mkdir $out_dir/fault
write_verilog -remove_cells $physical $out_dir/fault/tme.v
puts "reset-sim netlist: fault: D of $fault_register ($master_name) taken from its own output, written to $out_dir/fault/tme.v"
