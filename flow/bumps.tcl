# Supply feed points at the bump sites

# The chip's bump array over the block is staggered: rows 25 um apart, sites 50 um apart in each row, every second row
# shifted by 25 um, so the sites lie at (x0 + 25k, y0 + 25m) with k + m even. The two rails alternate along every row
# and every column (VDD where (k - m) / 2 is even, VSS where it is odd), which gives each supply pair the shortest
# loop and puts both rails at the same distance from every die edge. Each rail keeps one site per 2,500 um2. The array is
# centred on the die. Each point moves across to the centre of the nearest M9 strap of its rail that reaches its
# height; a site beyond the straps' ends feeds nothing.
source [file dirname [info script]]/views.tcl
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pitch 25.0

# Sites that fit on the die at the pitch, the array centred
proc array_start {extent pitch} {
  set count [expr {int(floor($extent / $pitch))}]
  return [list [expr {($extent - ($count - 1) * $pitch) / 2.0}] $count]
}
lassign [array_start $die_width $pitch] x0 columns
lassign [array_start $die_height $pitch] y0 rows

foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$sbox xMin] + [$sbox xMax]) / (2.0 * $dbu)}] [expr {[$sbox yMin] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  for {set k 0} {$k < $columns} {incr k} {
    for {set m 0} {$m < $rows} {incr m} {
      if {($k + $m) % 2 != 0} {
        continue
      }
      set rail [expr {(($k - $m) / 2) % 2 == 0 ? "VDD" : "VSS"}]
      if {$rail ne $net_name} {
        continue
      }
      set x [expr {$x0 + $k * $pitch}]
      set y [expr {$y0 + $m * $pitch}]
      set best ""
      foreach strap $straps {
        lassign $strap centre bottom top
        if {$y >= $bottom && $y <= $top && ($best eq "" || abs($centre - $x) < abs($best - $x))} {
          set best $centre
        }
      }
      if {$best ne ""} {
        lappend points [format {["M9", %.3f, %.2f]} $best $y]
      }
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
