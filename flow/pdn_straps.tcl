# Horizontal M8 straps over every supply rail and SRAM supply stripe

# The grid generator stops with unrepaired channels (PDN-0179) once M8 straps are defined, so the M8 straps are drawn here.
# Each M2 rail and each M4 supply stripe of an SRAM gets an M8 strap of its own net right above it. Every via stack of the
# grid stands on such a rail or stripe, so its M8 pad lies inside a strap of its own net, and straps of the two nets
# alternate with the rails below them. Only in the zones beside SRAMs (below) do via stacks come out.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m2 [$tech findLayer M2]
set m4 [$tech findLayer M4]
set m8 [$tech findLayer M8]
set core [$block getCoreArea]

# Strap widths: rails of the two nets lie 0.27 um apart and SRAM stripes 0.384 um, and M8 needs 0.04 um between straps
set rail_width [expr {round(0.216 * $dbu)}]
set stripe_width [expr {round(0.288 * $dbu)}]

# Straps over the standard-cell rails, from the M2 follow-pin wires
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m2 && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        set centre [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        set low [expr {$centre - $rail_width / 2}]
        lappend straps [list $net_name [$sbox xMin] $low [$sbox xMax] [expr {$low + $rail_width}]]
      }
    }
  }
}
set rail_count [llength $straps]

# Straps over the SRAMs' M4 supply stripes
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [odb::Point {*}[$inst getOrigin]]
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net_name [dict get {POWER VDD GROUND VSS} $type]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m4} {
          continue
        }
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
        set low [expr {$centre - $stripe_width / 2}]
        lappend straps [list $net_name [$rect xMin] $low [$rect xMax] [expr {$low + $stripe_width}]]
      }
    }
  }
}
if {!$rail_count || [llength $straps] == $rail_count} {
  error "M8 straps: no rails or no SRAM supply stripes found"
}

# Beside each SRAM side that faces the core, the SRAM's straps run on over the first M9 column of each net, where they
# join it through a via of their own; the rail straps and the rail via stacks there give way to them. Otherwise an
# SRAM's current reaches the core only along the M9 columns to the SRAM's ends.
proc column_centres {block layer net_name} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
        lappend centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}
set m9 [$tech findLayer M9]
set columns [dict create VDD [column_centres $block $m9 VDD] VSS [column_centres $block $m9 VSS]]
set column_pitch [expr {round(5.0 * $dbu)}]
set gap [expr {round(0.2 * $dbu)}]
set zones {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach side {west east} {
    if {$side eq "east" && [$box xMax] + 12 * $dbu < [$core xMax]} {
      set edge [$box xMax]
      set beyond {}
      foreach net_name {VDD VSS} {
        foreach centre [dict get $columns $net_name] {
          if {$centre > $edge + $dbu} {
            lappend beyond $centre
            break
          }
        }
      }
      set far [expr {[tcl::mathfunc::max {*}$beyond] + $column_pitch / 2}]
      lappend zones [list [$inst getName] $edge $far [$box yMin] [$box yMax]]
    } elseif {$side eq "west" && [$box xMin] - 12 * $dbu > [$core xMin]} {
      set edge [$box xMin]
      set beyond {}
      foreach net_name {VDD VSS} {
        foreach centre [lreverse [dict get $columns $net_name]] {
          if {$centre < $edge - $dbu} {
            lappend beyond $centre
            break
          }
        }
      }
      set far [expr {[tcl::mathfunc::min {*}$beyond] - $column_pitch / 2}]
      lappend zones [list [$inst getName] $far $edge [$box yMin] [$box yMax]]
    }
  }
}

# Rail via stacks inside the zones stay where their M8 pad lies inside an SRAM strap of their own net; the others come
# out, since between those straps there is no room for a pad
set sram_bands {VDD {} VSS {}}
foreach strap $straps {
  lassign $strap net_name x_low y_low x_high y_high
  if {$y_high - $y_low == $stripe_width} {
    dict lappend sram_bands $net_name [list $y_low $y_high]
  }
}
set pad_margin [expr {round(0.03 * $dbu)}]
proc inside_band {bands y margin} {
  foreach band $bands {
    if {$y - $margin >= [lindex $band 0] && $y + $margin <= [lindex $band 1]} {
      return 1
    }
  }
  return 0
}
set removed 0
set kept 0
set kept_stacks {}
foreach zone $zones {
  lassign $zone name x_low x_high y_low y_high
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$x > $x_low && $x < $x_high && $y > $y_low - $dbu && $y < $y_high + $dbu} {
          if {[$sbox isVia] || ([$sbox getDX] < 3 * $dbu && [$sbox getDY] < 3 * $dbu && [$sbox getTechLayer] ne $m2 && [[$sbox getTechLayer] getName] ne "M1")} {
            if {[inside_band [dict get $sram_bands $net_name] $y $pad_margin]} {
              incr kept
              dict lappend kept_stacks $net_name [list $x $y]
            } else {
              odb::dbSBox_destroy $sbox
              incr removed
            }
          }
        }
      }
    }
  }
}
# The SRAM straps that run on through a zone may reach past the SRAM's own edge (a stripe at the SRAM's edge, and its
# strap wider than the stripe): a rail strap that comes within the M8 spacing of one of them gives way too
set m8_space [expr {round(0.04 * $dbu)}]
set zone_bands {}
foreach zone $zones {
  lassign $zone name zone_low zone_high zone_bottom zone_top
  set bands [list [list $zone_bottom $zone_top]]
  foreach strap $straps {
    lassign $strap net_name x_low y_low x_high y_high
    if {$y_high - $y_low == $stripe_width && $y_low > $zone_bottom - $dbu && $y_high < $zone_top + $dbu &&
        (abs($x_high - $zone_low) < 2 * $dbu || abs($x_low - $zone_high) < 2 * $dbu)} {
      lappend bands [list [expr {$y_low - $m8_space}] [expr {$y_high + $m8_space}]]
    }
  }
  lappend zone_bands $bands
}
proc overlaps_band {bands y_low y_high} {
  foreach band $bands {
    if {$y_high > [lindex $band 0] && $y_low < [lindex $band 1]} {
      return 1
    }
  }
  return 0
}
set clipped {}
foreach strap $straps {
  lassign $strap net_name x_low y_low x_high y_high
  foreach zone $zones bands $zone_bands {
    lassign $zone name zone_low zone_high zone_bottom zone_top
    if {[overlaps_band $bands $y_low $y_high] && $x_low < $zone_high && $x_high > $zone_low} {
      if {$x_low >= $zone_low - $dbu} {
        set x_low [expr {max($x_low, $zone_high + $gap)}]
      } else {
        set x_high [expr {min($x_high, $zone_low - $gap)}]
      }
    }
  }
  if {$x_high - $x_low > $dbu} {
    lappend clipped [list $net_name $x_low $y_low $x_high $y_high]
  }
}
set straps $clipped

# SRAM straps run on through the zones, with a via to each column of their net there
set via_count 0
foreach net_name {VDD VSS} {
  set via_master ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [string match via8_9_* [[$sbox getBlockVia] getName]] && [$sbox getDX] >= 3 * $dbu} {
        set via_master [$sbox getBlockVia]
        break
      }
    }
    if {$via_master ne ""} {
      break
    }
  }
  if {$via_master eq ""} {
    error "no wide M8 to M9 via on $net_name"
  }
  dict set via_masters $net_name $via_master
}
set existing_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [string match via8_9_* [[$sbox getBlockVia] getName]]} {
        dict lappend existing_vias $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set extended {}
foreach strap $straps {
  lassign $strap net_name x_low y_low x_high y_high
  if {$y_high - $y_low == $stripe_width} {
    foreach zone $zones {
      lassign $zone name zone_low zone_high zone_bottom zone_top
      if {$y_low > $zone_bottom - $dbu && $y_high < $zone_top + $dbu} {
        if {abs($x_high - $zone_low) < 2 * $dbu} {
          set x_high $zone_high
        } elseif {abs($x_low - $zone_high) < 2 * $dbu} {
          set x_low $zone_low
        } else {
          continue
        }
        # a strap that a kept rail stack already joins to the column needs no via of its own
        foreach centre [dict get $columns $net_name] {
          set joined 0
          foreach stack [expr {[dict exists $kept_stacks $net_name] ? [dict get $kept_stacks $net_name] : {}}] {
            if {abs([lindex $stack 0] - $centre) < 3 * $dbu && [lindex $stack 1] > $y_low && [lindex $stack 1] < $y_high} {
              set joined 1
              break
            }
          }
          # nor where an SRAM's own stack reaches the same column on this strap
          foreach via [expr {[dict exists $existing_vias $net_name] ? [dict get $existing_vias $net_name] : {}}] {
            lassign $via via_x_low via_y_low via_x_high via_y_high
            if {$via_x_high > $centre - 2 * $dbu && $via_x_low < $centre + 2 * $dbu && $via_y_high > $y_low && $via_y_low < $y_high} {
              set joined 1
              break
            }
          }
          if {!$joined && $centre > $zone_low && $centre < $zone_high} {
            set swire [lindex [[$block findNet $net_name] getSWires] 0]
            odb::dbSBox_create $swire [dict get $via_masters $net_name] $centre [expr {($y_low + $y_high) / 2}] STRIPE
            incr via_count
          }
        }
      }
    }
  }
  lappend extended [list $net_name $x_low $y_low $x_high $y_high]
}
set straps $extended
puts "TME: [llength $zones] zones beside SRAMs: $kept rail via shapes kept, $removed taken out, $via_count SRAM strap vias to M9"

# Draw the straps
foreach strap $straps {
  lassign $strap net_name x_low y_low x_high y_high
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  odb::dbSBox_create $swire $m8 $x_low $y_low $x_high $y_high STRIPE
}
puts "TME: [llength $straps] M8 straps drawn, $rail_count over rails and [expr {[llength $straps] - $rail_count}] over SRAM stripes"

# An M9 strap that ends short of the M8 to M9 vias of its net beyond its end (the core's outermost rail, or an SRAM's
# stripes where the grid generator cut the strap at the SRAM's halo) leaves gaps narrower than the M9 spacing between
# its end and the vias' pads: the strap is lengthened over them
set m9_patches 0
foreach net_name {VDD VSS} {
  set swires [[$block findNet $net_name] getSWires]
  set m9_straps {}
  set top_vias {}
  foreach swire $swires {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
        lappend m9_straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } elseif {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via ne "NULL" && [string match via8_9_* [$via getName]]} {
          lappend top_vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  # A strap's end moves over each via in turn while the next one lies within a micron of it
  foreach strap $m9_straps {
    lassign $strap x_low y_low x_high y_high
    set top $y_high
    set bottom $y_low
    set moved 1
    while {$moved} {
      set moved 0
      foreach via $top_vias {
        lassign $via via_x_low via_y_low via_x_high via_y_high
        if {$via_x_low < $x_low || $via_x_high > $x_high} {
          continue
        }
        if {$via_y_low > $top && $via_y_low - $top < $dbu} {
          set top $via_y_high
          set moved 1
        } elseif {$via_y_high < $bottom && $bottom - $via_y_high < $dbu} {
          set bottom $via_y_low
          set moved 1
        }
      }
    }
    if {$top > $y_high} {
      odb::dbSBox_create [lindex $swires 0] $m9 $x_low $y_high $x_high $top STRIPE
      incr m9_patches
    }
    if {$bottom < $y_low} {
      odb::dbSBox_create [lindex $swires 0] $m9 $x_low $bottom $x_high $y_low STRIPE
      incr m9_patches
    }
  }
}
puts "TME: $m9_patches M9 straps lengthened over a via beyond their end"

# Each supply net must be one piece
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning -dont_require_terminals
}
