# Repair buffers and inverters of a layout, by the original net they sit on

# Reads LAYOUT_ODB and, for every buffer or inverter that the repair commands added (instances named rebuffer, split,
# load_slew, wire, and remap where the cell is a buffer or inverter), finds the net it was added to: upstream through
# repair and hold buffers to the real driver, downstream through them to the real loads. Each such original net gets
# one class, in this order of precedence:
#   sram_read    driven by an SRAM output pin (read data to the match units)
#   host         driven by a port or a port buffer, or with a port or a port buffer among its loads
#   scan_clock   driven by a scan-enable, scan-out or clock buffer, or with only scan-in, scan-enable or clock pins
#                as loads
#   high_fanout  more than 32 real loads
#   sram_input   an SRAM input pin (address, write data, enables) among its loads
#   other        the rest
# STAGE_NAMES lists "stage=file" pairs in flow order, each file written by flow/repair_names.tcl from that stage's
# database; a buffer counts as added by the first stage whose list has its name, or by the layout's own stage
# (LAYOUT_STAGE) if none has it. A name that a later repair takes again for a new cell counts at the earlier stage.
# Writes REPORT_OUT, headed by RUN_NAME. Stops on a missing file, an unparsed or cut list, a repair buffer without a
# driver or a load, and a layout without repair buffers.

foreach variable {LAYOUT_ODB LAYOUT_STAGE STAGE_NAMES REPORT_OUT RUN_NAME} {
  if {![info exists ::env($variable)]} {
    error "repair_buffers: $variable is not set"
  }
}
set tile_um [expr {[info exists ::env(TILE_UM)] ? double($::env(TILE_UM)) : 20.0}]
set high_fanout 32

# Names of the repair cells at each earlier stage
set stages {}
set first_stage [dict create]
foreach pair $::env(STAGE_NAMES) {
  if {![regexp {^([^=]+)=(.+)$} $pair -> stage path]} {
    error "repair_buffers: STAGE_NAMES entry '$pair' is not stage=file"
  }
  if {![file exists $path]} {
    error "repair_buffers: no name list $path for stage $stage"
  }
  lappend stages $stage
  set in [open $path]
  set line_number 0
  set listed 0
  set counted ""
  while {[gets $in line] >= 0} {
    incr line_number
    if {$line_number == 1 && [string match "# repair buffers and inverters of *" $line]} {
      continue
    }
    if {[regexp {^# count ([0-9]+)$} $line -> counted]} {
      continue
    }
    if {$counted ne "" || ![regexp {^(\S+) ((BUF|INV|CKINV)\S*)$} $line -> name master]} {
      error "repair_buffers: $path line $line_number not understood: '$line'"
    }
    incr listed
    if {![dict exists $first_stage $name]} {
      dict set first_stage $name $stage
    }
  }
  close $in
  if {$counted eq "" || $counted != $listed} {
    error "repair_buffers: $path is cut: $listed names listed, count line [expr {$counted eq {} ? {missing} : $counted}]"
  }
}
lappend stages $::env(LAYOUT_STAGE)

if {![file exists $::env(LAYOUT_ODB)]} {
  error "repair_buffers: no database $::env(LAYOUT_ODB)"
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

proc is_repair {inst} {
  return [expr {[regexp {^(rebuffer|split|load_slew|wire|remap)[0-9]} [$inst getName]]
                && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]}]
}
# Hold buffers sit on the same original nets and are looked through as well (they are not counted here)
proc is_transparent {inst} {
  return [expr {[is_repair $inst] || [regexp {^hold[0-9]} [$inst getName]]}]
}
proc is_port_buffer {inst} {
  return [regexp {^(input|output|port_buffer_)[0-9a-zA-Z_]} [$inst getName]]
}
proc is_scan_clock_cell {inst} {
  return [regexp {^(scan_enable_buffer_|scan_out_buffer_|clkbuf_|clock_)} [$inst getName]]
}
proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "repair_buffers: [$inst getName] has no signal input"
}
proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "repair_buffers: [$inst getName] has no signal output"
}
# Unit of an instance by its hierarchical name; the flat netlist keeps such names for registers and SRAMs, while
# gates made by synthesis or repair have none ("logic")
proc unit_of {name} {
  if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
    return $unit
  }
  return logic
}

# Driver of a net: {port NAME} or {inst ITERM}
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  return {}
}

# Upstream: the net that the real driver drives
proc root_net {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "repair_buffers: net [$net getName] has no driver"
    }
    lassign $driver kind object
    if {$kind eq "port" || ![is_transparent [$object getInst]]} {
      return $net
    }
    set input_net [[signal_input [$object getInst]] getNet]
    if {$input_net eq "NULL"} {
      error "repair_buffers: [[$object getInst] getName] has an unconnected input"
    }
    set net $input_net
  }
  error "repair_buffers: no real driver within 1000 buffers above [$net getName]"
}

# Downstream from the root net: real loads, buffers and nets of the original net
proc pin_xy {object kind} {
  if {$kind eq "port"} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set box [[$object getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}
proc original_net {root} {
  set loads {}
  set buffers {}
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_transparent $inst]} {
        lappend buffers $inst
        set output_net [[signal_output $inst] getNet]
        if {$output_net eq "NULL"} {
          error "repair_buffers: [$inst getName] drives nothing"
        }
        lappend queue $output_net
      } else {
        lappend loads [list inst $iterm]
      }
    }
  }
  return [list $loads $buffers $nets]
}

# Every repair buffer and inverter of the layout
set repair_cells {}
foreach inst [$block getInsts] {
  if {[is_repair $inst]} {
    lappend repair_cells $inst
  }
}
if {![llength $repair_cells]} {
  error "repair_buffers: no repair buffer or inverter in $::env(LAYOUT_ODB)"
}

# Original nets, found once from each root
set classes {sram_read host scan_clock high_fanout sram_input other}
set roots [dict create]
foreach inst $repair_cells {
  set input_net [[signal_input $inst] getNet]
  if {$input_net eq "NULL"} {
    error "repair_buffers: [$inst getName] has an unconnected input"
  }
  set root [root_net $input_net]
  set key [$root getName]
  if {[dict exists $roots $key]} {
    continue
  }
  lassign [original_net $root] loads buffers nets
  if {![llength $loads]} {
    error "repair_buffers: the net of [$inst getName] reaches no load"
  }
  lassign [net_driver $root] driver_kind driver
  set driver_name [expr {$driver_kind eq "port" ? [$driver getName] : [[$driver getInst] getName]}]
  set driver_master [expr {$driver_kind eq "port" ? "port" : [[[$driver getInst] getMaster] getName]}]

  # Class
  set to_port 0
  set to_sram 0
  set scan_loads 0
  foreach load $loads {
    lassign $load kind object
    if {$kind eq "port"} {
      set to_port 1
      continue
    }
    set load_inst [$object getInst]
    if {[is_port_buffer $load_inst]} {
      set to_port 1
    }
    if {[string match fakeram* [[$load_inst getMaster] getName]]} {
      set to_sram 1
    }
    if {[[$object getMTerm] getName] in {SI SE CLK} || [is_scan_clock_cell $load_inst]} {
      incr scan_loads
    }
  }
  if {$driver_kind eq "inst" && [string match fakeram* $driver_master]} {
    set class sram_read
  } elseif {$driver_kind eq "port" || $to_port || [is_port_buffer [$driver getInst]]} {
    set class host
  } elseif {[is_scan_clock_cell [$driver getInst]] || $scan_loads == [llength $loads]} {
    set class scan_clock
  } elseif {[llength $loads] > $high_fanout} {
    set class high_fanout
  } elseif {$to_sram} {
    set class sram_input
  } else {
    set class other
  }

  # Extent of the original net (driver and real loads) and the routed wire of its buffered tree
  lassign [pin_xy $driver $driver_kind] x0 y0
  set x1 $x0
  set y1 $y0
  set load_units [dict create]
  foreach load $loads {
    lassign $load kind object
    lassign [pin_xy $object $kind] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
    set unit [expr {$kind eq "port" ? "port" : [unit_of [[$object getInst] getName]]}]
    if {$unit ne "logic"} {
      dict incr load_units $unit
    }
  }
  if {![dict size $load_units]} {
    dict set load_units logic 1
  }
  set routed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed [$wire getLength]
    }
  }
  set load_unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $load_units] 0]
  dict set roots $key [dict create class $class driver $driver_name driver_master $driver_master \
    fanout [llength $loads] hpwl [expr {($x1 - $x0 + $y1 - $y0) / $dbu}] routed [expr {$routed / $dbu}] \
    load_unit $load_unit count 0]
  foreach buffer $buffers {
    set root_of([$buffer getName]) $key
  }
}

# Per class, per stage and per tile
foreach class $classes {
  set n_cells($class) 0
  set n_buf($class) 0
  set n_inv($class) 0
  set area_sum($class) 0.0
  foreach stage $stages {
    set by_stage($class,$stage) 0
  }
}
set tiles_x [expr {int(ceil(([$core xMax] - [$core xMin]) / $dbu / $tile_um))}]
set tiles_y [expr {int(ceil(([$core yMax] - [$core yMin]) / $dbu / $tile_um))}]
set prefix_table [dict create]
foreach inst $repair_cells {
  set key $root_of([$inst getName])
  set class [dict get $roots $key class]
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set stage [expr {[dict exists $first_stage [$inst getName]] ? [dict get $first_stage [$inst getName]] : $::env(LAYOUT_STAGE)}]
  incr n_cells($class)
  if {[regexp {^BUF} [$master getName]]} {
    incr n_buf($class)
  } else {
    incr n_inv($class)
  }
  set area_sum($class) [expr {$area_sum($class) + $cell_area}]
  incr by_stage($class,$stage)
  dict set roots $key count [expr {[dict get $roots $key count] + 1}]
  regexp {^([a-z_]+)[0-9]} [$inst getName] -> prefix
  dict incr prefix_table "$prefix [expr {[regexp {^BUF} [$master getName]] ? {BUF} : {INV}}]"
  lassign [$inst getLocation] x y
  set tx [expr {min($tiles_x - 1, max(0, int(($x - [$core xMin]) / $dbu / $tile_um)))}]
  set ty [expr {min($tiles_y - 1, max(0, int(($y - [$core yMin]) / $dbu / $tile_um)))}]
  if {![info exists tile($tx,$ty)]} {
    set tile($tx,$ty) 0
  }
  incr tile($tx,$ty)
}

# Report
set out [open $::env(REPORT_OUT) w]
proc say {args} {
  puts $::out [join $args " "]
}
say "Repair buffers and inverters by original net"
say "Generator: flow/repair_buffers.tcl (make repair-buffers), with flow/repair_names.tcl for the earlier stages"
say "Run: $::env(RUN_NAME)"
say "Layout: $::env(LAYOUT_ODB) ($::env(LAYOUT_STAGE))"
say "Stages compared: [join $stages {, }]"
say ""
say "By name prefix and kind (remap cells that are not buffers or inverters are rebuilt logic and are left out):"
foreach key [lsort [dict keys $prefix_table]] {
  say [format "  %-12s %-4s %7d" {*}$key [dict get $prefix_table $key]]
}
say [format "  %-17s %7d" total [llength $repair_cells]]
say ""
say "Classes, in order of precedence: sram_read = driven by an SRAM output; host = a port or port buffer drives it or is"
say "among its loads; scan_clock = driven by a scan-enable, scan-out or clock buffer, or only scan-in, scan-enable and"
say "clock pins as loads; high_fanout = more than $high_fanout real loads; sram_input = an SRAM input among the loads; other."
say "Nets = original nets (real driver to real loads, through repair and hold buffers); fanout = real loads; HPWL = box"
say "of driver and loads; routed = wire of all pieces of the original net in the layout (0 before routing)."
say ""
set header [format "%-12s %7s %6s %6s %9s %6s %9s %8s %10s %10s" class cells BUF INV "area um2" nets "cells/net" "med.fo" "HPWL um" "routed um"]
say $header
set total_cells 0
set total_area 0.0
foreach class $classes {
  set nets_of_class {}
  set hpwl 0.0
  set routed 0.0
  dict for {key data} $roots {
    if {[dict get $data class] eq $class} {
      lappend nets_of_class [dict get $data fanout]
      set hpwl [expr {$hpwl + [dict get $data hpwl]}]
      set routed [expr {$routed + [dict get $data routed]}]
    }
  }
  set net_count [llength $nets_of_class]
  set median [expr {$net_count ? [lindex [lsort -integer $nets_of_class] [expr {$net_count / 2}]] : 0}]
  say [format "%-12s %7d %6d %6d %9.1f %6d %9.2f %8d %10.0f %10.0f" $class $n_cells($class) $n_buf($class) \
    $n_inv($class) $area_sum($class) $net_count [expr {$net_count ? double($n_cells($class)) / $net_count : 0}] \
    $median $hpwl $routed]
  incr total_cells $n_cells($class)
  set total_area [expr {$total_area + $area_sum($class)}]
}
say [format "%-12s %7d %6s %6s %9.1f %6d" total $total_cells "" "" $total_area [dict size $roots]]
if {$total_cells != [llength $repair_cells]} {
  error "repair_buffers: $total_cells cells classed, [llength $repair_cells] found"
}
say ""
say "Stage that added them (first database whose list has the name):"
set widths [lmap stage $stages {expr {max(10, [string length $stage] + 2)}}]
say [format "%-12s %s" class [join [lmap stage $stages width $widths {format %${width}s $stage}] ""]]
foreach class $classes {
  say [format "%-12s %s" $class [join [lmap stage $stages width $widths {format %${width}d $by_stage($class,$stage)}] ""]]
}
say [format "%-12s %s" total [join [lmap stage $stages width $widths {
  format %${width}d [tcl::mathop::+ {*}[lmap class $classes {set by_stage($class,$stage)}]]}] ""]]
say ""

# SRAM read data by bank and the unit that takes most of the loads
say "sram_read by driving SRAM (cells, nets, HPWL um, routed um; the units with most named loads, by nets):"
set banks [dict create]
dict for {key data} $roots {
  if {[dict get $data class] ne "sram_read"} {
    continue
  }
  set bank [unit_of [dict get $data driver]]
  foreach field {count nets hpwl routed} {
    if {![dict exists $banks $bank $field]} {
      dict set banks $bank $field 0
    }
  }
  dict set banks $bank count [expr {[dict get $banks $bank count] + [dict get $data count]}]
  dict set banks $bank nets [expr {[dict get $banks $bank nets] + 1}]
  dict set banks $bank hpwl [expr {[dict get $banks $bank hpwl] + [dict get $data hpwl]}]
  dict set banks $bank routed [expr {[dict get $banks $bank routed] + [dict get $data routed]}]
  dict lappend banks $bank units [dict get $data load_unit]
}
foreach bank [lsort [dict keys $banks]] {
  set unit_counts [dict create]
  foreach unit [dict get $banks $bank units] {
    dict incr unit_counts $unit
  }
  set top_units [lrange [lsort -stride 2 -index 1 -integer -decreasing $unit_counts] 0 3]
  say [format "  %-14s %6d %5d %9.0f %9.0f  %s" $bank [dict get $banks $bank count] [dict get $banks $bank nets] \
    [dict get $banks $bank hpwl] [dict get $banks $bank routed] $top_units]
}
say ""

# Where the nets of the other classes run: driving unit to the unit with most loads
say "Cells by class, driving unit -> unit with most named loads (registers, SRAMs, ports; 'logic' = only unnamed gates),"
say "first 40 over all classes but sram_read:"
set pairs [dict create]
dict for {key data} $roots {
  if {[dict get $data class] eq "sram_read"} {
    continue
  }
  set pair "[dict get $data class] [unit_of [dict get $data driver]] -> [dict get $data load_unit]"
  dict set pairs $pair [expr {([dict exists $pairs $pair] ? [dict get $pairs $pair] : 0) + [dict get $data count]}]
}
foreach {pair cells} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pairs] 0 79] {
  say [format "  %6d  %s" $cells $pair]
}
say ""

# Where the cells sit
say [format "Cells per %.0f um tile over the core (north at the top, west at the left; '.' none, M = tile centre in an SRAM):" $tile_um]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set row "   um  "
for {set tx 0} {$tx < $tiles_x} {incr tx} {
  append row [format "%5d" [expr {int($tx * $tile_um)}]]
}
say $row
for {set ty [expr {$tiles_y - 1}]} {$ty >= 0} {incr ty -1} {
  set row [format "%5d  " [expr {int($ty * $tile_um)}]]
  for {set tx 0} {$tx < $tiles_x} {incr tx} {
    set cx [expr {[$core xMin] + ($tx + 0.5) * $tile_um * $dbu}]
    set cy [expr {[$core yMin] + ($ty + 0.5) * $tile_um * $dbu}]
    set in_macro 0
    foreach box $macros {
      if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
        set in_macro 1
      }
    }
    set value [expr {[info exists tile($tx,$ty)] ? $tile($tx,$ty) : 0}]
    append row [format "%5s" [expr {$value ? ($in_macro ? "${value}M" : $value) : ($in_macro ? "M" : ".")}]]
  }
  say $row
}
close $out
puts "repair_buffers: [llength $repair_cells] repair buffers and inverters, [format %.1f $total_area] um2, on [dict size $roots] original nets; report in $::env(REPORT_OUT)"
