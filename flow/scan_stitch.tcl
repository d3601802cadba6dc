# Scan chains by location

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Driver of a net, looking through one buffer or inverter
proc source_flop {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDF} $master_name]} {
      return $inst
    }
    if {[regexp {^(INV|BUF)} $master_name]} {
      return [source_flop [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

# Synchronizer stages stay together and in order, so no chain joins between them
set units {}
set sync_stages {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  if {[string match "u_reset_sync*" [$inst getName]]} {
    lappend sync_stages $inst
  } else {
    lassign [$inst getLocation] x y
    lappend units [list $x $y $edge [list $inst]]
  }
}
if {[llength $sync_stages]} {
  set ordered {}
  set remaining $sync_stages
  while {[llength $remaining]} {
    foreach inst $remaining {
      set previous [source_flop [[$inst findITerm D] getNet]]
      if {$previous eq "" || $previous ni $remaining} {
        lappend ordered $inst
        set remaining [lsearch -all -inline -not -exact $remaining $inst]
        break
      }
    }
  }
  lassign [[lindex $ordered 0] getLocation] x y
  lappend units [list $x $y H $ordered]
  puts "TME: synchronizer stages kept in order: [lmap inst $ordered {$inst getName}]"
}

# Cut the flops into strips of equal count from west to east
set units [lsort -integer -index 0 $units]
set flop_count 0
foreach unit $units {
  incr flop_count [llength [lindex $unit 3]]
}
set per_chain [expr {double($flop_count) / $chain_count}]
set strips {}
set strip {}
set counted 0
foreach unit $units {
  lappend strip $unit
  incr counted [llength [lindex $unit 3]]
  if {$counted >= [expr {round($per_chain * ([llength $strips] + 1))}] && [llength $strips] < $chain_count - 1} {
    lappend strips $strip
    set strip {}
  }
}
lappend strips $strip

# Port net of a scan pin
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch each strip: falling-edge flops first, then north along its west half and back south along its east half
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lindex $strips $chain]
  set falling [lsort -integer -index 1 [lsearch -all -inline -index 2 $strip L]]
  set rising [lsearch -all -inline -index 2 $strip H]
  set middle [expr {[llength $rising] / 2}]
  set north [lsort -integer -index 1 [lrange $rising 0 [expr {$middle - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $rising $middle end]]
  set previous_net [port_net $block "scan_in\[$chain\]"]
  set length 0
  foreach unit [concat $falling $north $south] {
    foreach inst [lindex $unit 3] {
      [$inst findITerm SI] connect $previous_net
      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $previous_net
      }
      set last $inst
      incr length
    }
  }

  # Drive the scan output through a buffer of its own, in place of the constant that the netlist had
  set out_net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "TME: chain $chain has $length flops"
}

# Remove constants and buffers that now drive nothing
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# Scan enable tree: the flops' SE pins in groups of up to 40 loads in a 40 um tile, each group behind a BUFx4.
# The other pins that the netlist already had on scan_en (clock gates' test enables, SRAM enable gating) get leaf
# buffers of their own, BUFx6f for up to 8 loads in a 40 um tile: behind the flops' buffers their slew missed the limit.
set enable_net [port_net $block scan_en]
set tile [expr {40 * $dbu}]

# Timing-driven placement has already buffered scan_en (the clock gates' test enables sat 65 to a BUFx2 there):
# take out those buffers, so that every load hangs on the port's net again
proc enable_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend found [list $inst $output]
      if {$output ne "NULL"} {
        lappend found {*}[enable_buffers $output]
      }
    }
  }
  return $found
}
set enable_buffers [enable_buffers $enable_net]
foreach pair $enable_buffers {
  lassign $pair inst output
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $enable_net
      }
    }
  }
}
foreach pair $enable_buffers {
  lassign $pair inst output
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
puts "TME: [llength $enable_buffers] buffers taken out of scan_en"
set flop_groups {}
set gate_groups {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flop_groups "[expr {$x / $tile}],[expr {$y / $tile}]" [$inst findITerm SE]
}
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal] || [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  dict lappend gate_groups "[expr {$x / $tile}],[expr {$y / $tile}]" $iterm
}

# One leaf buffer for each group, placed at the centre of its loads
proc add_leaf_buffers {block enable_net groups master_name group_size leaf_name} {
  upvar $leaf_name leaf
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  dict for {key members} $groups {
    set members [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $members]
    for {set start 0} {$start < [llength $members]} {incr start $group_size} {
      set group [lrange $members $start [expr {$start + $group_size - 1}]]
      set net [odb::dbNet_create $block "scan_enable_$leaf"]
      set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$leaf"]
      [$buffer findITerm A] connect $enable_net
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr leaf
    }
  }
}
set leaf 0
add_leaf_buffers $block $enable_net $flop_groups BUFx4_ASAP7_75t_L 40 leaf
set flop_leaves $leaf
add_leaf_buffers $block $enable_net $gate_groups BUFx6f_ASAP7_75t_L 8 leaf
puts "TME: scan enable leaf buffers: $flop_leaves for flops, [expr {$leaf - $flop_leaves}] for other loads"
global_connect
puts "TME: $flop_count flops in $chain_count chains, scan enable through $leaf leaf buffers"
