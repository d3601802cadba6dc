# Threshold voltage share of the standard cells
source [file dirname [info script]]/views.tcl
read_def $::env(LAYOUT_DEF)

# The unit of a cell: the first level of its instance name where it has one (registers, SRAMs and the units' own
# cells keep their names); else, for the logic that synthesis and repair name flat, the unit of the first named
# instance down its first fanout chain (the register or SRAM that its output reaches first); "ports" for a chain that
# ends at an output port, "unattributed" for none within 200 cells
set unit_memo [dict create]
proc unit_of {inst} {
  global unit_memo
  set chain {}
  set unit ""
  for {set step 0} {$step < 200} {incr step} {
    set name [$inst getName]
    if {[dict exists $unit_memo $name]} {
      set unit [dict get $unit_memo $name]
      break
    }
    if {[string first . $name] > 0} {
      set unit [lindex [split $name .] 0]
      break
    }
    lappend chain $name
    set next ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          set next [$load getInst]
          break
        }
      }
      if {$next eq "" && [llength [$net getBTerms]]} {
        set unit ports
      }
      break
    }
    if {$unit ne "" || $next eq ""} {
      break
    }
    set inst $next
  }
  if {$unit eq ""} {
    set unit unattributed
  }
  foreach name $chain {
    dict set unit_memo $name $unit
  }
  return $unit
}

# Count by the flavour in the cell name; taps, fill and decap are not logic
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set unit_cells [dict create]
set unit_slvt [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    puts "FAIL: no threshold flavour in $name"
    exit 1
  }
  dict incr counts $flavour
  # Where the SLVT cells are: by unit (see unit_of below)
  set unit [unit_of $inst]
  dict incr unit_cells $unit
  if {$flavour eq "SL"} {
    dict incr unit_slvt $unit
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL: no standard cells"
  exit 1
}

# The specification's limit: SLVT at most 25% of cells
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
foreach unit [lsort [dict keys $unit_cells]] {
  set slvt [expr {[dict exists $unit_slvt $unit] ? [dict get $unit_slvt $unit] : 0}]
  set cells [dict get $unit_cells $unit]
  puts [format "slvt in %s: %d of %d cells (%.1f%%)" $unit $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
if {$share > 25.0} {
  puts "FAIL: SLVT share [format %.1f $share]% over 25%"
  exit 1
}
puts "PASS: SLVT share"
