# Outline from the utilization

# Measure the netlist: standard cells, flops and SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF[HL]QN} [$master getName]]} {
      incr flop_count
    }
  }
}

# Add the scan flops and the growth from taps, clock tree, scan enable tree and repair
set db [ord::get_db]
set plain [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_delta [expr {([$scan getWidth] - [$plain getWidth]) * [$plain getHeight] / double($dbu * $dbu)}]
set scanned_area [expr {$cell_area + $flop_count * $scan_delta}]
set planned_cell_area [expr {$scanned_area * (1.0 + $::env(TME_GROWTH))}]
set core_area [expr {($planned_cell_area + $macro_area) / $::env(TME_UTILIZATION)}]

# Core rectangle at the aspect ratio, in whole rows and sites
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set width [expr {sqrt($core_area * $::env(TME_ASPECT))}]
set height [expr {$width / $::env(TME_ASPECT)}]

# The macro arrangement sets a floor: four SRAMs and two 48 um channels across, two SRAM rows and a 53 um band up
set sram [$db findMaster fakeram7_256x256]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set min_width [expr {4 * $sram_width + 2 * 48.0 + 58.0}]
set min_height [expr {2 * $sram_height + 53.0}]
if {$width < $min_width || $height < $min_height} {
  puts "TME: utilization outline [format %.1f $width] x [format %.1f $height] um is below the macro arrangement's floor"
  set width [expr {max($width, $min_width)}]
  set height [expr {max($height, $min_height)}]
}
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# A fixed core, where the chip's floorplan keeps a revision's outline (TME_CORE_SIZE, width and height in um, whole
# sites and rows): it replaces the one derived above, which is still reported for comparison
if {[info exists ::env(TME_CORE_SIZE)] && $::env(TME_CORE_SIZE) ne ""} {
  lassign $::env(TME_CORE_SIZE) fixed_width fixed_height
  foreach {value step what} [list $fixed_width $site_width sites $fixed_height $row_height rows] {
    set count [expr {round($value / $step)}]
    if {abs($count * $step - $value) > 0.0005} {
      error "TME_CORE_SIZE: $value um is not a whole number of $what of $step um"
    }
  }
  puts [format "TME: utilization outline %.2f x %.2f um; the fixed core %.3f x %.3f um replaces it" \
    $width $height $fixed_width $fixed_height]
  set width $fixed_width
  set height $fixed_height
}

# Die with a margin of eight rows
set margin [expr {8 * $row_height}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

# Report the derivation
puts [format "TME: standard cells %.1f um2, %d flops, scan adds %.1f um2, growth %.0f%%, planned %.1f um2" \
  $cell_area $flop_count [expr {$flop_count * $scan_delta}] [expr {100 * $::env(TME_GROWTH)}] $planned_cell_area]
puts [format "TME: SRAMs %.1f um2, core %.2f x %.2f um = %.1f um2, planned utilization %.1f%%" \
  $macro_area $width $height [expr {$width * $height}] [expr {100 * ($planned_cell_area + $macro_area) / ($width * $height)}]]
puts "TME: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
