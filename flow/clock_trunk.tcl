# Clock trunk and taps

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the SRAMs of each list and the matched-probe table
proc macros_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no SRAM matches $pattern"
  }
  return $found
}
set prq_banks [macros_of $block u_prq_bank*]
set umq_banks [macros_of $block u_umq_bank*]
set all_macros [concat $prq_banks $umq_banks [macros_of $block u_mpt*]]

# Channel of a list: the gap between its west and east SRAM columns
proc channel_x {banks} {
  set edges {}
  foreach inst $banks {
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
  }
  set edges [lsort -integer $edges]
  return [expr {([lindex $edges [expr {[llength $edges] / 2 - 1}]] + [lindex $edges [expr {[llength $edges] / 2}]]) / 2}]
}
set prq_x [channel_x $prq_banks]
set umq_x [channel_x $umq_banks]

# Middle band: between the south row's top and the north row's bottom
set band_low [$core yMin]
set band_high [$core yMax]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [concat $prq_banks $umq_banks] {
  set box [$inst getBBox]
  if {[$box yMax] < $core_middle} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set band_y [expr {($band_low + $band_high) / 2}]

# Centre column: between the two lists
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

# The clock port and its net
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# Buffer cells: a strong one for the trunk, a medium one for the taps
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Place one trunk cell at a point, on a row, kept by the later steps
proc trunk_cell {block master name x y input_net output_net} {
  set inst [odb::dbInst_create $block $master $name]
  set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y [expr {($y / $site_height) * $site_height}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  set dbu [$block getDbUnitsPerMicron]
  puts [format "TME: %-22s %-22s at %7.2f %7.2f" $name [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  return $inst
}

# Move the sinks off the port net: flops and clock gates to the nearest tap, SRAM clock pins set aside
set ::tme_sram_clock_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::tme_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  } else {
    lappend sinks $iterm
  }
}
puts "TME: [llength $sinks] clock sinks on the port net, [llength $::tme_sram_clock_pins] SRAM clock pins set aside"

# Clock wires are estimated on the layer that the leaf trees mostly use
set_wire_rc -clock -layer M5

# The stock tree, kept for comparison, builds from the port with the same skew target
if {$::env(TME_CLOCK_TREE) eq "stock"} {
  set ::env(CTS_ARGS) [list -buf_list $::env(TME_CLOCK_BUFFERS) -max_skew $::env(TME_CLOCK_SKEW_TARGET) -repair_clock_nets]
  return
}

# Root at the port, trunk north up the centre column, hub at the middle band's centre
set trunk_net [odb::dbNet_create $block clock_trunk]
set hub_net [odb::dbNet_create $block clock_hub]
set root_y [expr {[$core yMin] + 2 * $row_height}]
set root [trunk_cell $block $trunk_master clock_root $port_x $root_y $clock_net $trunk_net]
set hub [trunk_cell $block $trunk_master clock_hub_buffer $centre_x $band_y $trunk_net $hub_net]

# Taps: the mouths of the two channels and the centre
set taps [dict create \
  prq [list $prq_x $band_y] \
  centre [list $centre_x [expr {$band_y + 2 * $row_height}]] \
  umq [list $umq_x $band_y]]
set tap_nets {}
dict for {tap place} $taps {
  lassign $place x y
  set net [odb::dbNet_create $block clock_tap_$tap]
  trunk_cell $block $tap_master clock_tap_${tap}_buffer $x $y $hub_net $net
  dict set tap_nets $tap $net
}

# Each sink goes to the tap nearest to it
set counts [dict create prq 0 centre 0 umq 0]
set ::tme_tap_sinks [dict create prq {} centre {} umq {}]
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  dict for {tap place} $taps {
    lassign $place tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $best]
  dict incr counts $best
  dict lappend ::tme_tap_sinks $best [$iterm getInst]
}
puts "TME: sinks per tap: $counts"

# Trunk nets: double width and spacing, the trunk on M7 and the hub on M6 and M7
create_ndr -name tme_clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net_name {clk clock_trunk clock_hub} {
  assign_ndr -ndr tme_clock_trunk -net $net_name
}
set_net_routing -layers M7 [get_nets clock_trunk]
set_net_routing -layers M6-M7 [get_nets clock_hub]
set_dont_touch [get_nets {clk clock_trunk clock_hub}]
set_dont_touch [get_cells {clock_root clock_hub_buffer clock_tap_*_buffer}]

# Gated branches get their own trees, so each clock gate's output is listed beside the taps
set clock_nets [lmap net [dict values $tap_nets] {$net getName}]
foreach net [dict values $tap_nets] {
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend clock_nets [$gated getName]
      }
    }
  }
}
puts "TME: clock trees on [llength $clock_nets] nets: [lrange $clock_nets 0 5]"

# The flow's tree step reads its options from CTS_ARGS after this hook
set ::env(CTS_ARGS) [list -clk_nets $clock_nets -buf_list $::env(TME_CLOCK_BUFFERS) -max_skew $::env(TME_CLOCK_SKEW_TARGET) -repair_clock_nets]
