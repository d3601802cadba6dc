# Hand-off views, one corner or one mode a session
source [file dirname [info script]]/liberty.tcl
read_db $::env(LAYOUT_ODB)
set views $::env(VIEWS_DIR)
file mkdir $views

# Mode session: the constraints against the routed tree, with every number resolved, standing alone
if {[info exists ::env(TME_MODE)]} {
  read_spef $views/tme_slow.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/tme_$::env(TME_MODE).sdc
  exit
}

# Parasitics of this corner; the kit has one set of extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/tme_$corner_name.spef
read_spef $views/tme_$corner_name.spef

# Constraints as after the tree, without the input drivers, whose delay would enter every arc
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Timing model; the source latency stays outside it
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tme_$corner_name $views/tme_$corner_name.lib

# Abstract and netlist, once, in the slow session
if {$corner_name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tme.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/tme.v
}
