# Procedures shared by the timing ECO rounds of revision B0
#
# A round reads a routed database (the A0 layout or the previous round's), times it with
# sign-off's extracted parasitics, edits cells, routes the touched nets again and writes
# the next database. Its settings come from the environment (eco/eco.mk sets them):
#   ECO_IN_ODB        routed database the round starts from (never written)
#   ECO_OUT_DIR       folder that gets the round's database, DEF, netlist and reports
#   ECO_SDC           functional constraints of B0 (1000 ps)
#   ECO_SPEF_SLOW     extracted parasitics at the slow corner (SS), for setup
#   ECO_SPEF_FAST     extracted parasitics at the fast corner (FF), for hold
#   ECO_SETUP_MARGIN  setup slack in ps below which an endpoint counts as near-failing
#   ECO_HOLD_MARGIN   hold slack in ps that the round keeps at the fast corner
#   ECO_THREADS       threads of the detailed router

proc eco_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "eco: $name is not set"
  }
  return $default
}

# Liberty of both corners: slow (SS) for setup, fast (FF) for hold, in the Vt flavours of the A0 layout
# (LVT and RVT) and, where a round names it, SLVT too
proc eco_read_libraries {{flavours {L R}}} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  if {![info exists ::eco_corners]} {
    define_corners slow fast
    set ::eco_corners {slow fast}
  }
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $flavours {
      dict for {group release} $releases {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
      }
    }
    # The SRAMs have one typical view for every corner
    if {![info exists ::eco_srams_read($corner)]} {
      read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
      read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x28.lib
      set ::eco_srams_read($corner) 1
    }
  }
}

# Cells that the flow kept out stay out of the ECO: the same list as flow/config.mk's TME_DONT_USE
proc eco_dont_use {} {
  set patterns {}
  set config [open $::env(TME_ROOT)/flow/config.mk]
  foreach line [split [read $config] \n] {
    if {[regexp {^export TME_DONT_USE *= *(.*)$} $line -> list]} {
      set patterns $list
    }
  }
  close $config
  if {![llength $patterns]} {
    error "eco: no TME_DONT_USE in flow/config.mk"
  }
  set ::eco_dont_use_patterns $patterns
  set_dont_use $patterns
}

proc eco_kept_out {cell} {
  foreach pattern $::eco_dont_use_patterns {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# New cells take the round's name as a prefix (eco1_, eco2_, ...), so that the frozen check can
# list them by pattern; the nets keep their names
proc eco_name_added {snapshot round} {
  lassign $snapshot insts nets
  regexp {(\d+)$} $round -> number
  set renamed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name] && ![eco_is_physical [$inst getMaster]]} {
      $inst rename eco${number}_$name
      incr renamed
    }
  }
  puts "eco: $renamed new cells named eco${number}_*"
}

# Timing with sign-off's parasitics: the global-route estimate is the fallback for nets that the
# rounds create or change, and the extracted SPEF overwrites it on every net it names
proc eco_time {} {
  set ::clock_tree_built 1
  read_sdc [eco_env ECO_SDC]
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
  read_spef -corner slow [eco_env ECO_SPEF_SLOW]
  read_spef -corner fast [eco_env ECO_SPEF_FAST]
}

# Snapshot of every instance (master, place) and every net (its pins), to find what a round changed
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [list $insts $nets]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Physical-only cells: masters with supply pins alone (taps, end caps, fill, decaps)
proc eco_is_physical {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# Clock tree frozen: the cells that drive clock nets, and the clock nets, are not touched
proc eco_freeze_clock_tree {} {
  set block [ord::get_db_block]
  set cells 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set_dont_touch [get_nets -quiet [$net getName]]
    incr nets
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
        incr cells
      }
    }
  }
  if {!$nets} {
    error "eco: no clock nets found"
  }
  puts "eco: clock tree frozen: $nets clock nets, $cells cells that drive them"
}

# Timing summary and the worst paths, at the slow corner for setup and the fast one for hold
proc eco_report {label margin} {
  set setup_worst [sta::worst_slack -max]
  set setup_total [sta::total_negative_slack -max]
  set hold_worst [sta::worst_slack -min]
  set hold_total [sta::total_negative_slack -min]
  set near 0
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20 && $slack < $margin} {
      incr near
    }
  }
  puts [format "eco %s: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps, TNS %.1f ps (fast); endpoints under %.0f ps of setup slack: %d" \
    $label $setup_worst $setup_total $hold_worst $hold_total $margin $near]
  puts "eco $label: worst setup endpoints (slow)"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -corner slow
  puts "eco $label: worst setup path (slow)"
  report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew}
  puts "eco $label: worst hold endpoints (fast)"
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -corner fast
  return [list $setup_worst $setup_total $hold_worst $hold_total $near]
}

# Two masters of the same size whose signal pins have the same shapes (a Vt swap in this kit)
proc eco_same_pins {first second} {
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} {
    return 0
  }
  foreach mterm [$first getMTerms] {
    set other [$second findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach master_terms [list $mterm $other] {
      set boxes {}
      foreach mpin [$master_terms getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend shapes [lsort $boxes]
    }
    if {[lindex $shapes 0] ne [lindex $shapes 1]} {
      return 0
    }
  }
  return 1
}

# Compare with the snapshot: new, resized (or Vt-swapped) and only moved instances, removed ones, and nets whose pins changed
proc eco_changes {snapshot} {
  lassign $snapshot insts nets
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set moved {}
  set touched {}
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {[eco_is_physical [$inst getMaster]]} {
      continue
    }
    if {![dict exists $insts $name]} {
      lappend added $name
    } else {
      lassign [dict get $insts $name] master x y orient
      set changed 0
      if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
        set changed 1
      }
      # A swap to a master with the same pin shapes, in the same place, leaves the wires as they are
      if {$changed && [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]] &&
          [eco_same_pins [[ord::get_db] findMaster $master] [$inst getMaster]]} {
        continue
      }
      if {!$changed && [list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
        set changed 1
      }
      if {!$changed} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  set removed {}
  dict for {name record} $insts {
    if {![dict exists $seen $name] && ![regexp {^FILLER_} $name]} {
      lappend removed $name
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
      dict set touched $name 1
    }
  }
  return [list $added $resized $moved $removed [dict keys $touched]]
}

# Detailed placement that moves only new, resized and moved cells: every other cell is locked around it
proc eco_place {snapshot} {
  lassign $snapshot insts nets
  set block [ord::get_db_block]
  set unlocked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set fresh [expr {![dict exists $insts $name] || [lrange [dict get $insts $name] 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
    if {!$fresh} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Routing of the touched nets: their old wires go, global routes are updated, the detailed router
# finishes them, then fill and the supply connections come back
proc eco_route {touched fill_masters} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires removed from $destroyed touched nets"
  global_route -end_incremental
  set threads [eco_env ECO_THREADS 4]
  set_thread_count $threads
  detailed_route -output_drc [eco_env ECO_OUT_DIR]/route_drc.rpt -verbose 1
  # A net that the wiring check faults (a loop left by the router, say) loses its wires and is
  # routed again, at most twice; the fill goes in once the wiring is clean or the tries are spent
  for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    set faults [check_wiring]
    set report [utl::teeStringEnd]
    puts "eco: wiring faults after the route: $faults"
    if {$faults == 0 || $try > 2} {
      break
    }
    set nets {}
    foreach line [split $report "\n"] {
      if {[regexp {^\S+ (\S+) M[0-9]} $line -> name] && [$block findNet $name] ne "NULL"} {
        lappend nets $name
      }
    }
    set nets [lsort -unique $nets]
    if {![llength $nets]} {
      break
    }
    puts "eco: wires of the faulted nets removed and routed again: $nets"
    global_route -start_incremental
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc [eco_env ECO_OUT_DIR]/route_drc.rpt -verbose 1
  }
  filler_placement $fill_masters
  global_connect
  if {$faults == 0} {
    set faults [check_wiring]
    puts "eco: wiring faults after the fill: $faults"
  }
  return $faults
}

# Fill masters as the start database uses them, found by query, and their SLVT twins where the
# database holds SLVT cells: the filler must match the implant of the cells beside each gap
proc eco_fill_masters {} {
  set db [ord::get_db]
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^FILLER_} [$inst getName]]} {
      set name [[$inst getMaster] getName]
      dict set masters $name 1
      if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base] && [$db findMaster ${base}_ASAP7_75t_SL] ne "NULL"} {
        dict set masters ${base}_ASAP7_75t_SL 1
      }
    }
  }
  return [dict keys $masters]
}

# The round's outputs: database, DEF, netlist and the list of changes
proc eco_write {name changes} {
  set out [eco_env ECO_OUT_DIR]
  lassign $changes added resized moved removed touched
  set list [open $out/$name.changes w]
  foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
    foreach instance [lsort $names] {
      puts $list "$kind $instance"
    }
  }
  close $list
  write_db $out/$name.odb
  write_def $out/$name.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[eco_is_physical $master]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$name.v
}

# Extraction of the routed result, with the kit's rules and the via resistances that the layer
# table of the kit's extraction lacks (ohms a cut, as sign-off sets them); read for both corners
proc eco_extract {stem} {
  set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cuts {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $stem.spef
  read_spef -corner slow $stem.spef
  read_spef -corner fast $stem.spef
}

# The SLVT cells, for a round that swaps to SLVT: the database holds LVT and RVT only, so their
# abstract comes first and their Liberty after it (a cell without an abstract would be left out)
proc eco_read_slvt_cells {} {
  if {[[ord::get_db] findMaster INVx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
  eco_read_libraries {SL}
}

# Share of SLVT among the standard-cell logic instances, against the specification's 25%
proc eco_slvt_share {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [eco_is_physical $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "eco: cells %d: LVT %d, RVT %d, SLVT %d (%.2f%%, limit 25%%)" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
  return $share
}

# Vt swap to SLVT along the worst paths: each pass takes the endpoints under the margin at the slow
# corner, worst first, and swaps the combinational cells on each one's worst path from LVT or RVT
# to the SLVT cell of the same name, which has the same footprint and pins. Registers and the
# clock tree keep their cells. Stops when no endpoint is under the margin, a pass gains nothing,
# or max_swaps cells are swapped.
proc eco_swap_to_slvt {margin max_swaps {passes 6} {paths_per_pass 400}} {
  set swapped 0
  for {set pass 1} {$pass <= $passes && $swapped < $max_swaps} {incr pass} {
    set before [sta::worst_slack -max]
    set done_in_pass 0
    set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count $paths_per_pass \
      -endpoint_path_count 1 -slack_max $margin -corner slow]
    if {![llength $ends]} {
      break
    }
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        if {$swapped >= $max_swaps} {
          break
        }
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
          continue
        }
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $cell -> base] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} {
          continue
        }
        set name [get_full_name $inst]
        if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
          continue
        }
        set target [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {![llength $target] || [eco_kept_out ${base}_ASAP7_75t_SL]} {
          continue
        }
        replace_cell [get_cells $name] [lindex $target 0]
        incr swapped
        incr done_in_pass
      }
    }
    set after [sta::worst_slack -max]
    puts [format "eco: SLVT pass %d: %d paths under %.0f ps, %d cells swapped, setup WNS %.1f -> %.1f ps" \
      $pass [llength $ends] $margin $done_in_pass $before $after]
    if {!$done_in_pass} {
      break
    }
  }
  return $swapped
}
