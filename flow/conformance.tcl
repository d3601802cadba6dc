# Floorplan and scan conformance of a placed layout
source [file dirname [info script]]/views.tcl
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

# Record one finding
proc finding {ok text} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

# Utilization: standard cells and SRAMs over the core, near 48%
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {$core_area > 0 ? 100 * ($cell_area + $macro_area) / $core_area : 0}]
finding [expr {abs($utilization - 48.0) <= 3.0}] [format "utilization %.1f%% (48 +- 3)" $utilization]

# Aspect: core width over height, near 1.3
set aspect [expr {[$core dy] > 0 ? [$core dx] / double([$core dy]) : 0}]
finding [expr {abs($aspect - 1.3) <= 0.05}] [format "aspect %.3f (1.3 +- 0.05)" $aspect]

# SRAMs: nine, each bank in its orientation and flush with its core edge
finding [expr {[llength $srams] == 9}] "[llength $srams] SRAMs (9)"
set orientations {bank0 R180 bank1 MX bank2 MY bank3 R0}
set flush [expr {round(0.3 * $dbu)}]
foreach list_name {prq umq} {
  dict for {bank orientation} $orientations {
    set inst [$block findInst u_${list_name}_$bank.u_sram.u_macro]
    if {$inst eq "NULL"} {
      finding 0 "u_${list_name}_$bank has no SRAM"
      continue
    }
    set box [$inst getBBox]
    finding [expr {[$inst getOrient] eq $orientation}] "u_${list_name}_$bank orientation [$inst getOrient] ($orientation)"
    if {$bank in {bank0 bank1}} {
      finding [expr {[$core yMax] - [$box yMax] <= $flush}] "u_${list_name}_$bank flush with the north core edge"
    } else {
      finding [expr {[$box yMin] - [$core yMin] <= $flush}] "u_${list_name}_$bank flush with the south core edge"
    }
  }
}

# Pin sides by prefix
set sides {hdr_* west cmd_* north res_* east scan_* south clk south rst_n south}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set bpins [$bterm getBPins]
  if {$expected eq "" || ![llength $bpins]} {
    finding 0 "port $name has no side"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set side none
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  }
  if {$side ne $expected} {
    finding 0 "port $name on the $side edge ($expected)"
  }
}
puts "pin sides checked"

# Scan chains: each from scan_in[i] through scan flops to scan_out[i]; repair may have put buffers, delay cells (HB*) or
# inverter pairs between two flops
proc next_flop {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  if {$depth < 24} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        set found [next_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL" || [$out getNet] eq "NULL"} {
    finding 0 "chain $chain has no ports"
    continue
  }
  set net [$port getNet]
  set length 0
  while {[set flop [next_flop $net]] ne "" && $length < 100000} {
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }

  # The chain's last flop reaches its scan output through buffers or inverters
  set reached 0
  set frontier [expr {$net eq "NULL" ? {} : [list $net]}]
  for {set depth 0} {$depth < 24 && !$reached} {incr depth} {
    set next {}
    foreach candidate $frontier {
      if {$candidate eq [$out getNet]} {
        set reached 1
      }
      foreach iterm [$candidate getITerms] {
        set output [[$iterm getInst] findITerm Y]
        if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          lappend next [$output getNet]
        }
      }
    }
    set frontier $next
  }
  finding [expr {$length > 0 && $reached}] "chain $chain: $length flops, reaches scan_out\[$chain\]: $reached"
}

# Routing layers in the flow's settings: the file and the files it includes from its own folder (a revision's
# settings include A0's), read in order; the last assignment of MAX_ROUTING_LAYER must give M7
proc config_lines {file} {
  set channel [open $file]
  set lines {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^include\s+.*?([A-Za-z0-9_.]+\.mk)\s*$} $line -> name]} {
      lappend lines {*}[config_lines [file join [file dirname $file] $name]]
    } else {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}
set max_layer ""
foreach line [config_lines $::env(FLOW_CONFIG)] {
  regexp {^(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S*)\s*$} $line -> max_layer
}
finding [expr {$max_layer eq "M7"}] "MAX_ROUTING_LAYER is M7"

# Verdict
if {$failures} {
  puts "FAIL: $failures findings"
  exit 1
}
puts "PASS: floorplan and scan"
