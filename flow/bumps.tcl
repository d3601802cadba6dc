# Supply feed points at the bump sites

# Each rail has bumps on a 50 um grid, the two grids offset by 25 um: VDD at (25 + 50i, 25 + 50j) um and
# VSS at (50 + 50i, 50 + 50j) um from the die's origin. Each point moves across to the centre of the nearest M9 strap of its rail
# that reaches its height; a site beyond the straps' ends feeds nothing.
source [file dirname [info script]]/views.tcl
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

foreach {net_name start} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$sbox xMin] + [$sbox xMax]) / (2.0 * $dbu)}] [expr {[$sbox yMin] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  for {set x $start} {$x < $die_width} {set x [expr {$x + 50.0}]} {
    for {set y $start} {$y < $die_height} {set y [expr {$y + 50.0}]} {
      set best ""
      foreach strap $straps {
        lassign $strap centre bottom top
        if {$y >= $bottom && $y <= $top && ($best eq "" || abs($centre - $x) < abs($best - $x))} {
          set best $centre
        }
      }
      if {$best ne ""} {
        lappend points [format {["M9", %.3f, %.1f]} $best $y]
      }
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
