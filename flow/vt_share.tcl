# Threshold voltage share of the standard cells
source [file dirname [info script]]/views.tcl
read_def $::env(LAYOUT_DEF)

# Count by the flavour in the cell name; taps, fill and decap are not logic
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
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
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL: no standard cells"
  exit 1
}

# The specification's limit: SLVT at most 25% of cells
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
if {$share > 25.0} {
  puts "FAIL: SLVT share [format %.1f $share]% over 25%"
  exit 1
}
puts "PASS: SLVT share"
