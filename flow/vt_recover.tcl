# SLVT share of C0 after the repairs of the global route stage
#
# C0's repairs may swap any cell on a late path to SLVT (flow/c0.mk), and the specification allows at most 25% of the
# standard cells in SLVT. When the share is over TME_SLVT_TARGET_PCT, the combinational SLVT cells with the most setup
# slack to spare are swapped back to the LVT cell of the same name, which has the same footprint and pins, so nothing
# moves. Each pass times the design on the global route's parasitics, takes the SLVT cells whose worst setup slack at
# any output is at least TME_VT_RECOVER_SLACK ps, most slack first, and swaps at most TME_VT_RECOVER_BATCH of them;
# passes go on until the share is at the target or no cell has that slack. A setup repair to the flow's margin then
# mends any path that the swaps took under it. The share is counted as make measure counts it (flow/vt_share.tcl):
# every standard cell but taps, fill and decap. The flow stops when the share stays over the specification's 25%.
proc tme_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      error "TME: no threshold flavour in $name"
    }
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "TME: no standard cells counted"
  }
  return [list $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

# The LVT cell of an SLVT combinational cell, or "" for registers, clock gates, latches and cells without one
proc tme_lvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
  if {![llength $twin]} {
    return ""
  }
  return [lindex $twin 0]
}

# Worst setup slack over an instance's outputs, in ps; "" where no path is timed
proc tme_output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set target $::env(TME_SLVT_TARGET_PCT)
set slack_floor $::env(TME_VT_RECOVER_SLACK)
set batch $::env(TME_VT_RECOVER_BATCH)
lassign [tme_slvt_share] slvt cells share
puts [format "TME: SLVT share before recovery %.2f%% (%d of %d cells), target %s%%" $share $slvt $cells $target]
estimate_parasitics -global_routing
set pass 0
while {$share > $target && $pass < 20} {
  incr pass
  set wanted [expr {$slvt - int(floor($target * $cells / 100.0))}]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      continue
    }
    set twin [tme_lvt_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set slack [tme_output_slack $inst]
    if {$slack ne "" && $slack >= $slack_floor} {
      lappend candidates [list $slack [$inst getName] $twin]
    }
  }
  if {![llength $candidates]} {
    puts "TME: no SLVT cell has $slack_floor ps of setup slack to spare"
    break
  }
  set count 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$count >= $batch || $count >= $wanted} {
      break
    }
    replace_cell [get_cells [lindex $candidate 1]] [lindex $candidate 2]
    incr count
  }
  lassign [tme_slvt_share] slvt cells share
  puts [format "TME: SLVT pass %d: %d candidates, %d swapped to LVT, share %.2f%%, setup WNS %.1f ps" \
    $pass [llength $candidates] $count $share [sta::worst_slack -max]]
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
lassign [tme_slvt_share] slvt cells share
puts [format "TME: SLVT share after recovery %.2f%% (%d of %d cells), setup WNS %.1f ps" $share $slvt $cells [sta::worst_slack -max]]
if {$share > 25.0} {
  error [format "TME: SLVT share %.2f%% is over the specification's 25%%; detailed routing is not started" $share]
}
