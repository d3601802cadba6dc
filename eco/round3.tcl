# Timing ECO round 3 of revision B0: hold at the fast corner
#
# Times the round-2 database with the parasitics extracted from its wires and repairs hold at
# the fast corner (FF) to ECO_HOLD_MARGIN by sizing and by buffers (named eco3_*) ahead of the
# endpoints, without taking setup at the slow corner under zero. The repair also pads endpoints
# that meet the margin narrowly, so it adds cells even where nothing misses: run it (ECO_ROUNDS=3)
# where the earlier rounds or a new A0 layout leave hold misses or too little hold in hand.
source [file dirname [info script]]/common.tcl

set round round3
set setup_margin [eco_env ECO_SETUP_MARGIN 60]
set hold_margin [eco_env ECO_HOLD_MARGIN 2]
set out [eco_env ECO_OUT_DIR]
file mkdir $out

eco_read_libraries
read_db [eco_env ECO_IN_ODB]
eco_read_slvt_cells
eco_dont_use
eco_time

# Paths before the round
set before [eco_report "$round before" $setup_margin]

eco_freeze_clock_tree
set snapshot [eco_snapshot]
set fill_masters [eco_fill_masters]

# Edits: hold at the fast corner only
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -verbose
eco_name_added $snapshot $round
eco_place $snapshot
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
