# Scan flop swap

# Each plain flop is rebuilt as its scan twin of the same size and threshold voltage, under the same name
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFASR} $master_name]} {
    error "[$inst getName]: a flop with an asynchronous set or reset has no scan twin"
  }
  if {![regexp {^DFF([HL])Q(N?)x(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge negated size vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x[expr {min($size, 4)}]_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "[$inst getName]: no scan twin for $master_name"
  }

  # Note the connections, then replace the cell
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_pin [expr {$negated eq "N" ? "QN" : "Q"}]
  set output_net [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net

  # The twins have QN only: a flop with Q gets an inverter behind QN, so the function is unchanged
  if {$negated eq "N" && $output_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $output_net
  } elseif {$output_net ne "NULL"} {
    set inverted_net [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan_inst findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] "${name}_scan_inv"]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    incr inverted
  }
  incr swapped
}
puts "TME: $swapped flops rebuilt as scan flops, $inverted of them with an inverter behind QN"
