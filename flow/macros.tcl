# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set channel 48.0

# Find each SRAM by its master and the bank's instance name
proc find_macro {block master_name bank} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "${bank}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name in $bank, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place one SRAM at its lower-left corner in the given orientation; the placer puts its pins on tracks, so step down until it fits below the core's top
proc put_macro {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_top [[$block getCoreArea] yMax]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  while {[[$inst getBBox] yMax] > $core_top} {
    set y [expr {$y - 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  set box [$inst getBBox]
  puts [format "TME: %-28s %-5s at %.3f %.3f" [$inst getName] $orientation [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Columns: each pair's pins face its channel, the west member mirrored about y
set sram [[ord::get_db] findMaster fakeram7_256x256]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set prq_west $core_x0
set prq_east [expr {$core_x0 + $sram_width + $channel}]
set umq_east [expr {$core_x1 - $sram_width}]
set umq_west [expr {$umq_east - $channel - $sram_width}]

# Rows: flush with the north and south core edges; the north row is mirrored about x so control pins face the middle band
set north_y [expr {$core_y1 - $sram_height}]
set south_y $core_y0

# Posted-receive banks, west half
put_macro [find_macro $block fakeram7_256x256 u_prq_bank0] $prq_west $north_y R180
put_macro [find_macro $block fakeram7_256x256 u_prq_bank1] $prq_east $north_y MX
put_macro [find_macro $block fakeram7_256x256 u_prq_bank2] $prq_west $south_y MY
put_macro [find_macro $block fakeram7_256x256 u_prq_bank3] $prq_east $south_y R0

# Unexpected-message banks, east half
put_macro [find_macro $block fakeram7_256x256 u_umq_bank0] $umq_west $north_y R180
put_macro [find_macro $block fakeram7_256x256 u_umq_bank1] $umq_east $north_y MX
put_macro [find_macro $block fakeram7_256x256 u_umq_bank2] $umq_west $south_y MY
put_macro [find_macro $block fakeram7_256x256 u_umq_bank3] $umq_east $south_y R0

# Matched-probe table: centre column, middle band, beside the UMQ's west bank with its pins facing west
set table [find_macro $block fakeram7_64x28 u_mpt]
set table_master [$table getMaster]
set table_x [expr {$umq_west - 6.0 - [$table_master getWidth] / double($dbu)}]
set table_y [expr {($core_y0 + $core_y1) / 2.0 - [$table_master getHeight] / (2.0 * $dbu)}]
put_macro $table $table_x $table_y R0

# Check that each SRAM lies inside the core
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$inst getName] lies outside the core"
    }
  }
}
