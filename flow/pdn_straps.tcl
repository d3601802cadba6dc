# Horizontal M8 straps over the whole block

# The grid generator stops with unrepaired channels (PDN-0179) once M8 straps are defined, so the M8 straps are drawn here.
# Each strap is narrow and lies right over a rail of its own net, so the rail via stacks of the other net pass beside it and
# the stacks of its own net join it to M1, M2 and M9 on their way up.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]
set core [$block getCoreArea]
set width [expr {round(0.288 * $dbu)}]
set pitch [expr {round(10.0 * $dbu)}]
set spacing [expr {round(0.04 * $dbu)}]

# Rail centres of each net, from its M2 follow-pin wires
proc rail_centres {block layer net_name} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        lappend centres [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

# Strap centres: the rail of the strap's own net nearest to each target, VDD 5 um and VSS 10 um past multiples of 10 um, as on M9
set bands [dict create VDD {} VSS {}]
foreach {net_name start} [list VDD [expr {round(5.0 * $dbu)}] VSS [expr {round(10.0 * $dbu)}]] {
  set rails [rail_centres $block $m2 $net_name]
  if {![llength $rails]} {
    error "no M2 rails on $net_name"
  }
  for {set target $start} {$target < [$core yMax]} {incr target $pitch} {
    set best [lindex $rails 0]
    foreach rail $rails {
      if {abs($rail - $target) < abs($best - $target)} {
        set best $rail
      }
    }
    set low [expr {$best - $width / 2}]
    set high [expr {$low + $width}]
    if {$low >= [$core yMin] && $high <= [$core yMax]} {
      dict lappend bands $net_name [list $low $high]
    }
  }
}

# Via stacks that a strap would touch, taken out whole: those of the other net, and those of its own net that stick out of it
# (a step in the strap's edge); only the SRAMs' own stacks can lie there
proc in_band {bands low high clearance} {
  foreach band $bands {
    if {$high > [lindex $band 0] - $clearance && $low < [lindex $band 1] + $clearance} {
      return 1
    }
  }
  return 0
}
proc across_band {bands low high clearance} {
  foreach band $bands {
    if {$high > [lindex $band 0] - $clearance && $low < [lindex $band 1] + $clearance && ($low < [lindex $band 0] || $high > [lindex $band 1])} {
      return 1
    }
  }
  return 0
}
set removed 0
foreach {net_name other} {VDD VSS VSS VDD} {
  set vias {}
  set struck {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      set centre [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      if {[$sbox isVia]} {
        lappend vias [list $sbox {*}$centre]
        if {[in_band [dict get $bands $other] [$sbox yMin] [$sbox yMax] $spacing]} {
          lappend struck $centre
        }
      } elseif {[$sbox getDX] < 3 * $dbu && [$sbox getDY] < 3 * $dbu} {
        # the short pads between the cuts of a stack go with it
        lappend vias [list $sbox {*}$centre]
        if {[$sbox getTechLayer] eq $m8 && [across_band [dict get $bands $net_name] [$sbox yMin] [$sbox yMax] $spacing]} {
          lappend struck $centre
        }
      }
    }
  }
  foreach via $vias {
    lassign $via sbox x y
    foreach centre $struck {
      if {abs($x - [lindex $centre 0]) < $dbu && abs($y - [lindex $centre 1]) < $dbu / 10} {
        odb::dbSBox_destroy $sbox
        incr removed
        break
      }
    }
  }
}

# Draw the straps
set count 0
dict for {net_name net_bands} $bands {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach band $net_bands {
    lassign $band low high
    odb::dbSBox_create $swire $m8 [$core xMin] $low [$core xMax] $high STRIPE
    incr count
  }
}
puts "TME: $count M8 straps drawn over rails of their own net, $removed via and pad shapes taken out under them"

# Each supply net must be one piece
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning -dont_require_terminals
}
