# Figures of a placed or clock-tree database: setup and hold slack at 1041.6 ps and at 1000 ps, repair and hold buffers,
# standard-cell area and utilization

# Runs inside the flow's environment on one stage's database, e.g. for the clock-tree stage:
#   MEASURE_STAGE=4_cts make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk TME_ROOT=$PWD TME_BUILD=BUILD \
#     OPENROAD_EXE=$(LAYPNR) DONT_USE_CELLS="..." NUM_CORES=4 run RUN_SCRIPT=$PWD/flow/stage_figures.tcl
# Wires are estimated from placement as in the flow's own repairs; after the clock tree, clocks are propagated and the
# constraints read with the built tree, as flow/post_cts.tcl does. Lines start with FIGURE.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MEASURE_STAGE).odb $::env(MEASURE_STAGE).sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set clock_tree_stage [expr {$::env(MEASURE_STAGE) ni {3_place 3_5_place_dp}}]

proc slack_figures {period} {
  if {$::clock_tree_stage} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
  set under 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    incr under
  }
  set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  puts [format "FIGURE %s period %s setup %.1f ps (%s), %d endpoints below 0; hold %.1f ps" $::env(MEASURE_STAGE) \
    $period [sta::worst_slack -max] [get_full_name [get_property $worst endpoint]] $under [sta::worst_slack -min]]
}

# At the clock period of the constraints (A0), then at 1000 ps (B0)
if {$clock_tree_stage} {
  set ::clock_tree_built 1
}
read_sdc $::env(TME_SDC_FILE)
slack_figures 1041.6
set ::env(TME_PERIOD_PS) 1000
read_sdc $::env(TME_SDC_FILE)
slack_figures 1000

# Repair buffers and inverters, hold buffers, standard cells without taps and fill, utilization with the SRAMs
set repair 0
set repair_area 0.0
set hold 0
set hold_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(rebuffer|split|load_slew|wire|remap)[0-9]} [$inst getName]] && [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
    incr repair
    set repair_area [expr {$repair_area + $area}]
  } elseif {[regexp {^hold[0-9]} [$inst getName]]} {
    incr hold
    set hold_area [expr {$hold_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
puts [format "FIGURE %s repair buffers %d, %.1f um2; hold buffers %d, %.1f um2; standard cells %.1f um2; utilization %.2f%%" \
  $::env(MEASURE_STAGE) $repair $repair_area $hold $hold_area $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
