# Horizontal M8 straps over the whole block

# The grid generator can't stack the rail vias through a second strap layer, so the M8 straps are drawn here:
# each rail every 10 um, the other rail's via stacks under a strap removed, and M8 joined to M9 at each crossing of one rail.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set core [$block getCoreArea]
set width [expr {round(1.6 * $dbu)}]
set pitch [expr {round(10.0 * $dbu)}]
set clearance [expr {round(0.1 * $dbu)}]
set offsets [dict create VDD [expr {round(4.2 * $dbu)}] VSS [expr {round(9.2 * $dbu)}]]

# Strap bands of each rail, centred 5 um (VDD) and 10 um (VSS) past multiples of 10 um from the die's origin, as on M9
set bands [dict create VDD {} VSS {}]
dict for {net_name offset} $offsets {
  for {set y $offset} {$y + $width <= [$core yMax]} {incr y $pitch} {
    if {$y >= [$core yMin]} {
      dict lappend bands $net_name [list $y [expr {$y + $width}]]
    }
  }
}

# Remove the other rail's via stacks under each band
proc in_band {bands low high clearance} {
  foreach band $bands {
    if {$high > [lindex $band 0] - $clearance && $low < [lindex $band 1] + $clearance} {
      return 1
    }
  }
  return 0
}
set removed 0
foreach {net_name other} {VDD VSS VSS VDD} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      if {[in_band [dict get $bands $other] [$sbox yMin] [$sbox yMax] $clearance]} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}

# Draw the straps and join them to the M9 straps of their rail
set via [$tech findVia VIA89]
set cut_pitch [expr {round(0.114 * $dbu)}]
set cut_count 4
set joined 0
dict for {net_name net_bands} $bands {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set verticals {}
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
      lappend verticals [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
    }
  }
  foreach band $net_bands {
    lassign $band low high
    odb::dbSBox_create $swire $m8 [$core xMin] $low [$core xMax] $high STRIPE
    foreach vertical $verticals {
      lassign $vertical left right bottom top
      if {$bottom > $low || $top < $high} {
        continue
      }
      set centre_x [expr {($left + $right) / 2}]
      set centre_y [expr {($low + $high) / 2}]
      for {set i 0} {$i < $cut_count} {incr i} {
        for {set j 0} {$j < $cut_count} {incr j} {
          set x [expr {$centre_x + round(($i - ($cut_count - 1) / 2.0) * $cut_pitch)}]
          set y [expr {$centre_y + round(($j - ($cut_count - 1) / 2.0) * $cut_pitch)}]
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
      }
      incr joined
    }
  }
}
puts "TME: M8 straps drawn, $removed vias of the other rail removed under them, $joined crossings joined to M9"
