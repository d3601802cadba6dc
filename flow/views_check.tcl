# Read-back of the hand-off views in VIEWS_DIR, in the part VIEWS_PART of two tool runs:
#   abstract  the abstract LEF over the kit's LEFs, and the Liberty of each corner (the block as a cell)
#   netlist   the netlist linked to the kit's cells, the parasitics of each corner, the constraints of each mode
# Every view must exist and be read without error; a missing or unreadable one fails.
set views $::env(VIEWS_DIR)
set part [expr {[info exists ::env(VIEWS_PART)] ? $::env(VIEWS_PART) : "abstract"}]
set corners {slow typical fast}
set modes {func shift}
set failed 0

proc check {what script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "FAIL: $what: $message"
    incr ::failed
    return 0
  }
  puts "PASS: $what"
  return 1
}

proc need {file} {
  if {![file readable $file] || [file size $file] == 0} {
    error "missing or empty: $file"
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
if {$part eq "abstract"} {
  # The abstract over the technology LEF: one macro, tme, with pins
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  check "abstract $views/tme.lef" {
    need $views/tme.lef
    read_lef $views/tme.lef
    set master [[ord::get_db] findMaster tme]
    if {$master eq "NULL"} {
      error "no macro tme in it"
    }
    if {[llength [$master getMTerms]] < 10} {
      error "macro tme has [llength [$master getMTerms]] pins"
    }
  }
  # The timing model of each corner: library tme_CORNER with the cell tme and its arcs
  foreach corner $corners {
    check "liberty $views/tme_$corner.lib" {
      need $views/tme_$corner.lib
      read_liberty $views/tme_$corner.lib
      set cell [get_lib_cells -quiet tme_$corner/tme]
      if {![llength $cell]} {
        error "no cell tme in library tme_$corner"
      }
      if {[llength [get_lib_pins tme_$corner/tme/*]] < 10} {
        error "cell tme has too few pins"
      }
    }
  }
} else {
  # The netlist, linked against the kit's cells and the SRAMs
  source [file dirname [info script]]/views.tcl
  if {[check "netlist $views/tme.v" {
    need $views/tme.v
    read_verilog $views/tme.v
    link_design tme
    if {[llength [get_cells *]] < 1000} {
      error "only [llength [get_cells *]] cells"
    }
  }]} {
    # Parasitics of each corner, annotated on the linked netlist
    foreach corner $corners {
      check "parasitics $views/tme_$corner.spef" {
        need $views/tme_$corner.spef
        read_spef $views/tme_$corner.spef
      }
    }
    # Constraints of each mode, standing alone
    foreach mode $modes {
      check "constraints $views/tme_$mode.sdc" {
        need $views/tme_$mode.sdc
        read_sdc $views/tme_$mode.sdc
        if {![llength [all_clocks]]} {
          error "no clock defined"
        }
      }
    }
  }
}
if {$failed} {
  puts "FAIL: $failed views of $views not read back"
  exit 1
}
puts "PASS: views of $views read back ($part)"
