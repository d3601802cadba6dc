# Synthesis of tme with gatesyn
set root [pwd]
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set out_netlist $::env(SYNTH_NETLIST)
set report_dir [file dirname $out_netlist]
set n_search $::env(N_SEARCH)
set vt_list [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "L R"}]
set margin [expr {[info exists ::env(SETUP_MARGIN_PS)] ? $::env(SETUP_MARGIN_PS) : 42.0}]
# The setup uncertainty of the constraints (A0's 31.3 ps unless given), to which the margin is added
set uncertainty [expr {[info exists ::env(SETUP_UNCERTAINTY_PS)] ? $::env(SETUP_UNCERTAINTY_PS) : 31.3}]

# Read the slow-corner cells, then the SRAMs, whose time unit differs
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $libdir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $libdir/fakeram7_256x256.lib
read_liberty $libdir/fakeram7_64x28.lib

# Keep out flops without a scan twin and the cells the layout avoids
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Keep registers as written, for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources from the list
set sources {}
set list_file [open $::env(SYNTH_RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources [file join $root $line]
}
close $list_file
read_rtl -top tme -parameter N_SEARCH=$n_search {*}$sources

# For the cell count by unit, keep every module with the ports of its text, so no logic crosses a border
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
  set_keep_hierarchy -all -in_place
}
link_design tme

# Constraints, with the repair margin added to the setup uncertainty
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_clock_uncertainty -setup [expr {$uncertainty + $margin}] [get_clocks clk]

# Keep instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build and write
synthesize -effort high -stages $report_dir/stages
report_results > $report_dir/results.rpt
report_cell_usage > $report_dir/cell_usage.rpt
report_design_area > $report_dir/area.rpt
report_checks -path_count 5 > $report_dir/checks.rpt
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
  write_netlist $out_netlist
} else {
  write_netlist -flat $out_netlist
}
