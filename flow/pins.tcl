# Pins by interface edge

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set sram [[ord::get_db] findMaster fakeram7_256x256]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# Regions from the macro arrangement
set band_low [expr {$core_y0 + $sram_height + 4.0}]
set band_high [expr {$core_y1 - $sram_height - 4.0}]
set column_low [expr {$core_x0 + 2 * $sram_width + 48.0 + 4.0}]
set column_high [expr {$core_x1 - 2 * $sram_width - 48.0 - 4.0}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]

# Ports of one interface, bus bits in order
proc ports_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Nearest routing track of a layer
proc snap_to_track {block layer_name value direction} {
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($value * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}

# Spread ports evenly over a stretch of one edge
proc spread_pins {block names edge layer low high} {
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    if {$edge eq "west" || $edge eq "east"} {
      set y [snap_to_track $block $layer $along y]
      set x [expr {$edge eq "west" ? [$die xMin] / double($dbu) : [$die xMax] / double($dbu)}]
    } else {
      set x [snap_to_track $block $layer $along x]
      set y [expr {$edge eq "south" ? [$die yMin] / double($dbu) : [$die yMax] / double($dbu)}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts "TME: $count pins on the $edge edge from [format %.1f $low] to [format %.1f $high] um on $layer"
}

# Headers: west edge, middle band
spread_pins $block [ports_matching $block hdr_*] west M4 $band_low $band_high

# Results: east edge, middle band
spread_pins $block [ports_matching $block res_*] east M4 $band_low $band_high

# Commands: north edge, over the centre column
spread_pins $block [ports_matching $block cmd_*] north M5 $column_low $column_high

# Clock at the centre of the south edge, reset and scan enable beside it
spread_pins $block {rst_n clk scan_en} south M5 [expr {$centre_x - 3.0}] [expr {$centre_x + 3.0}]

# Scan pairs: chain i starts and ends in the i-th sixteenth of the south edge
set width [expr {$core_x1 - $core_x0}]
for {set i 0} {$i < 16} {incr i} {
  set middle [expr {$core_x0 + ($i + 0.5) * $width / 16.0}]
  spread_pins $block [list "scan_in\[$i\]" "scan_out\[$i\]"] south M5 [expr {$middle - 1.0}] [expr {$middle + 1.0}]
}

# Every port must have a place
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin side"
  }
}
