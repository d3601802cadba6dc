# Utilization as the plan defines it
source [file dirname [info script]]/views.tcl
read_def $::env(LAYOUT_DEF)

# Standard cells without taps, fill and decap, SRAMs, core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
if {$core_area <= 0 || $cell_count == 0 || $macro_area == 0} {
  puts "FAIL: no core, standard cells or SRAMs to measure"
  exit 1
}

# The plan's 48%, within the tolerance that the floorplan check allows
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "standard cells %.1f um2 (%d), SRAMs %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $cell_count $macro_area $core_area $utilization]
if {abs($utilization - 48.0) > 3.0} {
  puts "FAIL: utilization [format %.1f $utilization]% is not within 3 points of 48%"
  exit 1
}
puts "PASS: utilization"
