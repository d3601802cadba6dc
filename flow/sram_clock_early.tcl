# Earlier SRAM clock: move each SRAM clock buffer to the register tree net that makes its SRAM clock pin arrive at a
# target time, TME_SRAM_CLOCK_EARLY ps before the earliest register clock pin at the slow corner, but never so early
# that the SRAM clock pins and the registers lie more than TME_SRAM_CLOCK_SKEW_GUARD ps apart.
#
# Sourced by post_cts.tcl after the SRAM clock buffers are hung on the tree by the default rule (fed from the input net
# of the nearest leaf buffer, placed beside that leaf buffer). The macros' inputs have a 50 ps hold requirement at every
# corner, and with the default rule their clock pins arrive among the latest sinks of the tree, so every write data,
# address and control path into the SRAMs needed hold buffers. An SRAM clock edge that arrives before the launching
# registers' edge takes that difference off the hold requirement and adds it to the setup slack of the read paths
# (rd_out to the match units); the paths into the SRAMs lose it from their setup slack.

# Late arrival of the rising clock edge at a pin (the slow corner's, as the timer reports the worst over the corners)
proc tme_clock_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at $pin_name"
  }
  return $arrival
}

# The nets of the free-running register tree: from the clock port through buffers only (no clock gate, no inverter),
# leaving out nets that are kept as they are (the trunk of the trunk tree) and the SRAM clock nets themselves
proc tme_buffer_tree_nets {block} {
  set nets {}
  set front {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "CLOCK" || [$bterm getName] eq "clk"} {
      lappend front [$bterm getNet]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      if {![$net isDoNotTouch] && ![string match clock_sram_* [$net getName]] && ![llength [$net getBTerms]]} {
        lappend nets $net
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match clock_sram_buffer_* [$inst getName]]} {
          continue
        }
        if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $nets
}

# Registers' clock arrival range at the slow corner, SRAMs left out
proc tme_register_clock_range {} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# Connect an SRAM clock buffer's input to a net and place it beside one of that net's loads
proc tme_move_sram_buffer {buffer net load} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  lassign [$load getLocation] x y
  $buffer setPlacementStatus NONE
  $buffer setLocation [expr {$x + [[$load getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
}

# Timing of the tree as it stands, with the clocks propagated
proc tme_update_clock_timing {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

set early $::env(TME_SRAM_CLOCK_EARLY)
set guard $::env(TME_SRAM_CLOCK_SKEW_GUARD)
if {![string is double -strict $early] || ![string is double -strict $guard]} {
  error "TME_SRAM_CLOCK_EARLY ($early) and TME_SRAM_CLOCK_SKEW_GUARD ($guard) must be numbers of ps"
}
# The SRAM clock wires run up to about 70 um from the tree to the macro's pin. Priced on the leaf layer M5, as the
# placement estimate prices clock nets, they took about twice the delay that they took when routed (44 to 48 ps against
# 20 to 25 ps at SS), and the routed SRAM clock pins came up to 21 ps earlier than aimed (runs/a0-sram-clock-1.rst).
# So they are routed on the trunk's layers, M6 and M7, by which the estimate also prices them.
set_net_routing -layers M6-M7 [get_nets clock_sram_*]
tme_update_clock_timing
lassign [tme_register_clock_range] first_register last_register
set target [expr {max($first_register - $early, $last_register - $guard)}]
puts [format "TME: registers' clock at %.1f to %.1f ps at the slow corner; SRAM clock pins aimed at %.1f ps" \
  $first_register $last_register $target]

# Every load of every tree net is a place where an SRAM clock buffer can take the clock: its arrival there and its
# location
set places {}
foreach net [tme_buffer_tree_nets $block] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clock_sram_buffer_* [$inst getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    set arrival [tme_clock_arrival [$inst getName]/[[$iterm getMTerm] getName]]
    lappend places [list $net $inst $x $y $arrival]
  }
}
puts "TME: [llength $places] places on the register tree where an SRAM clock buffer can take the clock"

# Delay from a buffer's input to its SRAM clock pin grows with the wire between them: fit it over the buffers as
# hung by the default rule (d = delay, l = Manhattan length in um)
set fit {}
for {set i 0} {$i < $index} {incr i} {
  set buffer [$block findInst clock_sram_buffer_$i]
  set sram_pin [lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue } }] 0]
  lassign [$sram_pin getAvgXY] found pin_x pin_y
  lassign [$buffer getLocation] x y
  set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
  set delay [expr {[tme_clock_arrival [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]] \
    - [tme_clock_arrival [$buffer getName]/A]}]
  lappend fit [list $buffer $sram_pin $pin_x $pin_y $length $delay]
}
set n [llength $fit]
set sum_l 0.0; set sum_d 0.0; set sum_ll 0.0; set sum_ld 0.0
foreach entry $fit {
  lassign $entry - - - - l d
  set sum_l [expr {$sum_l + $l}]; set sum_d [expr {$sum_d + $d}]
  set sum_ll [expr {$sum_ll + $l * $l}]; set sum_ld [expr {$sum_ld + $l * $d}]
}
set slope [expr {($n * $sum_ld - $sum_l * $sum_d) / max(1e-9, $n * $sum_ll - $sum_l * $sum_l)}]
set slope [expr {max(0.0, $slope)}]
set intercept [expr {($sum_d - $slope * $sum_l) / $n}]
puts [format "TME: SRAM clock buffer and wire: %.1f ps + %.3f ps/um" $intercept $slope]

# For each SRAM, the place whose predicted arrival is within a tolerance of the target and nearest to the SRAM; if
# none is, the place whose prediction is nearest to the target. Each choice is timed; a miss corrects the prediction
# of that SRAM by what it missed, and the next try takes another place. The best try stays.
set tolerance 8.0
foreach entry $fit {
  lassign $entry buffer sram_pin pin_x pin_y
  set sram_name [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]
  set correction 0.0
  set tried {}
  set best ""
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set choice ""
    set fallback ""
    foreach place $places {
      lassign $place net inst x y arrival
      if {[$inst getName] in $tried} {
        continue
      }
      set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set predicted [expr {$arrival + $intercept + $slope * $length + $correction}]
      set miss [expr {abs($predicted - $target)}]
      if {$miss <= $tolerance && ($choice eq "" || $length < [lindex $choice 1])} {
        set choice [list $place $length $predicted]
      }
      if {$fallback eq "" || $miss < [lindex $fallback 3]} {
        set fallback [list $place $length $predicted $miss]
      }
    }
    if {$choice eq ""} {
      set choice [lrange $fallback 0 2]
    }
    lassign $choice place length predicted
    lassign $place net inst
    lappend tried [$inst getName]
    tme_move_sram_buffer $buffer $net $inst
    tme_update_clock_timing
    set arrival [tme_clock_arrival $sram_name]
    puts [format "TME: %s from net %s beside %s, %.1f um: predicted %.1f ps, timed %.1f ps" \
      $sram_name [$net getName] [$inst getName] $length $predicted $arrival]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 2] - $target)} {
      set best [list $net $inst $arrival]
    }
    if {abs($arrival - $target) <= $tolerance} {
      break
    }
    set correction [expr {$correction + $arrival - $predicted}]
  }
  lassign $best net inst arrival
  tme_move_sram_buffer $buffer $net $inst
  puts [format "TME: %s/%s driven from net %s beside %s, %.1f ps against the target %.1f ps" \
    [[$sram_pin getInst] getName] [[$sram_pin getMTerm] getName] [$net getName] [$inst getName] $arrival $target]
}
tme_update_clock_timing
