# Scan chain order by clock leaf, after the clock tree
#
# The chains are stitched after global placement (scan_stitch.tcl), when the clock tree does not exist yet. A scan-in
# link between two flops on different clock leaves sees the skew between those leaves, and at the fast corner such a
# link misses hold by the skew; between two flops on the same leaf net the skew is close to zero. This step keeps each
# chain's flops, its scan_in port, its scan_out buffer and port, and orders the flops again:
#   - the falling-edge flops stay ahead of the rising-edge ones, and the reset synchronizer stages stay together and in
#     their order, as one unit;
#   - the flops of one section (falling or rising) are grouped by the leaf net that drives their clock pin;
#   - the groups are put in a short path: from the chain's start point (the scan input for the falling section, the end
#     of the falling section for the rising one), the nearest group centre next, then the path is shortened by
#     reversing stretches of it (2-opt) while that gains; the rising section's path ends at the scan_out buffer;
#   - within a group, from the point the chain has reached, the nearest flop next (nearest neighbour), then that path
#     shortened by 2-opt with its end towards the next group's centre.
# Each link then connects the scan input of a flop to the QN net of the one before it; buffers and inverters that drove
# only scan links of the old order, and now drive nothing, are taken out. The scan-in wire length (sum of the Manhattan
# distances of the links, scan input pin to the first flop, flop to flop, last flop to the scan_out buffer) and the
# count of links between different leaves are printed before and after.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Location of an instance pin, in database units
proc tme_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc tme_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Loads of a net that continue a chain: scan flop SI pins, and buffers, delay cells (HB*) and inverters
proc tme_chain_loads {net} {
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
      lappend loads [list cell $inst]
    }
  }
  return $loads
}

# Next stage of a chain from a net: the one scan flop or the scan output reached through buffers and inverters.
# Returns {kind object cells}, with the buffers and inverters passed on the way.
proc tme_next_stage {net out_buffer} {
  set found {}
  set cells {}
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
    set next {}
    foreach candidate $frontier {
      foreach load [tme_chain_loads $candidate] {
        lassign $load kind inst
        if {$kind eq "flop"} {
          lappend found [list flop $inst]
        } elseif {$inst eq $out_buffer} {
          lappend found [list port $inst]
        } else {
          lappend cells $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] != 1} {
    error "scan order: [llength $found] next stages from net [$net getName]"
  }
  return [list {*}[lindex $found 0] $cells]
}

# Driver of the scan_out port: the chain's scan_out buffer
proc tme_scan_out_buffer {block chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan order: no connected port scan_out\[$chain\]"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "scan order: scan_out\[$chain\] has no driver"
}

# Trace a chain: its flops in order, the net on the first flop's SI pin, the scan_out buffer and the cells on the links
proc tme_trace_chain {block chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan order: no connected port scan_in\[$chain\]"
  }
  set out_buffer [tme_scan_out_buffer $block $chain]
  set net [$bterm getNet]
  set flops {}
  set link_cells {}
  set head_net ""
  while {1} {
    lassign [tme_next_stage $net $out_buffer] kind object cells
    lappend link_cells {*}$cells
    if {$kind eq "port"} {
      break
    }
    if {$object in $flops} {
      error "scan order: chain $chain loops at [$object getName]"
    }
    if {$head_net eq ""} {
      set head_net [[$object findITerm SI] getNet]
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan order: QN of [$object getName] is open"
    }
  }
  return [list $flops $head_net $out_buffer $link_cells]
}

# Clock leaf of a flop: the net on its clock pin
proc tme_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan order: clock pin of [$inst getName] is open"
  }
  return [$net getName]
}

# Scan-in wire length of an order and its links between different leaves
proc tme_order_length {start_xy flops end_xy} {
  set length 0
  set crossings 0
  set point $start_xy
  set leaf ""
  foreach inst $flops {
    set length [expr {$length + [tme_distance $point [tme_pin_xy [$inst findITerm SI]]]}]
    set point [tme_pin_xy [$inst findITerm QN]]
    set this_leaf [tme_leaf $inst]
    if {$leaf ne "" && $this_leaf ne $leaf} {
      incr crossings
    }
    set leaf $this_leaf
  }
  set length [expr {$length + [tme_distance $point $end_xy]}]
  return [list $length $crossings]
}

# Path through points from a start, nearest next, then shortened by 2-opt; with an end point, the path ends there.
# Points are {key x y}; returns the keys in order.
proc tme_short_path {start points end} {
  set remaining $points
  set path {}
  set here $start
  while {[llength $remaining]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $remaining]} {incr i} {
      set distance [tme_distance $here [lrange [lindex $remaining $i] 1 2]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set point [lindex $remaining $best]
    lappend path $point
    set here [lrange $point 1 2]
    set remaining [lreplace $remaining $best $best]
  }

  # 2-opt: reverse the stretch i..j where that shortens the path; the start is fixed, and the end too if given
  set count [llength $path]
  set improved 1
  set passes 0
  while {$improved && $passes < 50} {
    set improved 0
    incr passes
    for {set i 0} {$i < $count - 1} {incr i} {
      set before [expr {$i == 0 ? $start : [lrange [lindex $path [expr {$i - 1}]] 1 2]}]
      set first [lrange [lindex $path $i] 1 2]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set last [lrange [lindex $path $j] 1 2]
        if {$j == $count - 1} {
          set after $end
        } else {
          set after [lrange [lindex $path [expr {$j + 1}]] 1 2]
        }
        set old [tme_distance $before $first]
        set new [tme_distance $before $last]
        if {$after ne ""} {
          set old [expr {$old + [tme_distance $last $after]}]
          set new [expr {$new + [tme_distance $first $after]}]
        }
        if {$new < $old} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set first [lrange [lindex $path $i] 1 2]
          set improved 1
        }
      }
    }
  }
  return [lmap point $path {lindex $point 0}]
}

# Order of one section (units of flops): groups by leaf in a short path, nearest neighbour within a group.
# A unit is {flops leaf entry_xy exit_xy}; returns the flops in order and the point reached.
proc tme_order_section {units start end} {
  if {![llength $units]} {
    return [list {} $start]
  }
  set groups {}
  foreach unit $units {
    dict lappend groups [lindex $unit 1] $unit
  }
  set centres {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      lassign [lindex $unit 2] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend centres [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set order {}
  set here $start
  set leaves [tme_short_path $start $centres $end]
  for {set g 0} {$g < [llength $leaves]} {incr g} {
    set members [dict get $groups [lindex $leaves $g]]

    # Within the group: from the point reached, nearest flop next, shortened by 2-opt towards the next group's centre
    # (or the section's end)
    if {$g < [llength $leaves] - 1} {
      set toward [lrange [lsearch -inline -index 0 $centres [lindex $leaves [expr {$g + 1}]]] 1 2]
    } else {
      set toward $end
    }
    set points {}
    for {set i 0} {$i < [llength $members]} {incr i} {
      lappend points [list $i {*}[lindex $members $i 2]]
    }
    foreach i [tme_short_path $here $points $toward] {
      set unit [lindex $members $i]
      lappend order {*}[lindex $unit 0]
      set here [lindex $unit 3]
    }
  }
  return [list $order $here]
}

set total_before 0
set total_after 0
set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [tme_trace_chain $block $chain] flops head_net out_buffer link_cells
  set bpins [[$block findBTerm "scan_in\[$chain\]"] getBPins]
  set box [[lindex $bpins 0] getBBox]
  set start_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set end_xy [tme_pin_xy [$out_buffer findITerm A]]
  lassign [tme_order_length $start_xy $flops $end_xy] length_before links_before

  # Units: the synchronizer stages as one, in their chain order; every other flop alone
  set falling {}
  set rising {}
  set sync {}
  foreach inst $flops {
    if {[string match "u_reset_sync*" [$inst getName]]} {
      lappend sync $inst
      continue
    }
    set unit [list [list $inst] [tme_leaf $inst] [tme_pin_xy [$inst findITerm SI]] [tme_pin_xy [$inst findITerm QN]]]
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $unit
    } else {
      lappend rising $unit
    }
  }
  if {[llength $sync]} {
    set positions [lmap inst $sync {lsearch -exact $flops $inst}]
    if {[lindex $positions end] - [lindex $positions 0] != [llength $sync] - 1} {
      error "scan order: synchronizer stages of chain $chain are not together"
    }
    set unit [list $sync [tme_leaf [lindex $sync 0]] [tme_pin_xy [[lindex $sync 0] findITerm SI]] \
                [tme_pin_xy [[lindex $sync end] findITerm QN]]]
    if {[string match SDFL* [[[lindex $sync 0] getMaster] getName]]} {
      lappend falling $unit
    } else {
      lappend rising $unit
    }
  }

  # Falling-edge section from the scan input, rising-edge section on to the scan_out buffer
  lassign [tme_order_section $falling $start_xy ""] falling_order here
  lassign [tme_order_section $rising $here $end_xy] rising_order here
  set order [concat $falling_order $rising_order]
  if {[llength $order] != [llength $flops] || [lsort $order] ne [lsort $flops]} {
    error "scan order: chain $chain lost flops in the new order"
  }

  # Connect the new order: each SI on the QN net of the flop before it, the first on the chain's head net
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set previous_net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }
  # The scan_out buffer is kept as a port buffer (do-not-touch): its input moves to the new last flop, and it stays kept
  set kept [$out_buffer isDoNotTouch]
  $out_buffer setDoNotTouch 0
  set out_pin [$out_buffer findITerm A]
  $out_pin disconnect
  $out_pin connect $previous_net
  $out_buffer setDoNotTouch $kept

  # Buffers and inverters of the old links that now drive nothing
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst $link_cells {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set link_cells [lsearch -all -inline -not -exact $link_cells $inst]
      set removed 1
      if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
        odb::dbNet_destroy $input
      }
      break
    }
  }

  lassign [tme_order_length $start_xy $order $end_xy] length_after links_after
  puts [format "TME: scan order: chain %2d: %4d flops, scan-in wire %8.1f um -> %8.1f um, links between leaves %4d -> %4d" \
          $chain [llength $order] [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}] $links_before $links_after]
  set total_before [expr {$total_before + $length_before}]
  set total_after [expr {$total_after + $length_after}]
  incr crossings_before $links_before
  incr crossings_after $links_after
}
puts [format "TME: scan order: all chains: scan-in wire %.1f um -> %.1f um, links between leaves %d -> %d" \
        [expr {$total_before / double($dbu)}] [expr {$total_after / double($dbu)}] $crossings_before $crossings_after]
