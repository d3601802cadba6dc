# Timing ECO round 1 of revision B0: the routed A0 layout at 1000 ps
#
# Times the routed A0 database with sign-off's parasitics at the slow corner (setup) and the
# fast corner (hold), and repairs the endpoints under ECO_SETUP_MARGIN of setup slack by
# resizing, Vt swap between LVT and RVT, buffering and moving existing cells; no register is
# added, no logic is rebuilt, the clock tree is not touched. Hold is then mended at the fast
# corner where an edit took it. Only the touched nets are routed again.
source [file dirname [info script]]/common.tcl

set round round1
set setup_margin [eco_env ECO_SETUP_MARGIN 60]
set hold_margin [eco_env ECO_HOLD_MARGIN 2]
set out [eco_env ECO_OUT_DIR]
file mkdir $out

eco_read_libraries
read_db [eco_env ECO_IN_ODB]
eco_dont_use
eco_time

# Paths before the round, with sign-off's parasitics
set before [eco_report "$round before" $setup_margin]

# What stays: the clock tree; the snapshot tells later what the round changed
eco_freeze_clock_tree
set snapshot [eco_snapshot]
set fill_masters [eco_fill_masters]
puts "eco: fill masters: $fill_masters"

# Edits: fill out, then setup repair with cell moves but no pin swaps, no rebuilt logic,
# no removed buffers and no clock tree changes, then hold at the fast corner. The repair
# changes only cells of the paths under the margin (-few_cells): without it, the repair
# sizes all cells together for slack and area, and a trial on the entry-move layout
# changed 6.7% of the logic instances, over the 4% that B0 may change
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -few_cells -skip_pin_swap -skip_gate_cloning -skip_remap \
  -skip_buffer_removal -skip_last_gasp -skip_placing_again -verbose
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -verbose
eco_name_added $snapshot $round
eco_place $snapshot

# Paths after the edits, on sign-off's parasitics with estimates on the changed nets
eco_report "$round placed" $setup_margin

# Changes and routing
set changes [eco_changes $snapshot]
lassign $changes added resized moved removed touched
puts [format "eco %s: %d cells added, %d resized, %d moved, %d removed; %d nets touched" \
  $round [llength $added] [llength $resized] [llength $moved] [llength $removed] [llength $touched]]
if {[llength $removed]} {
  error "eco: the round removed cells: [lrange $removed 0 9]"
}
set faults [eco_route $touched $fill_masters]

# Paths after routing, on parasitics extracted from the new wires
eco_extract $out/$round
eco_report "$round after" $setup_margin
eco_write $round $changes
if {$faults} {
  error "eco: $faults wiring faults after the route"
}
