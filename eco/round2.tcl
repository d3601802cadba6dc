# Timing ECO round 2 of revision B0: SLVT on the paths that are still near failing
#
# Times the round-1 database with the parasitics extracted from its own wires (sign-off's, where
# a sign-off run of round 1 gave them; else the round's own extraction) and swaps the
# combinational cells on the worst path of each endpoint under ECO_SETUP_MARGIN from LVT or RVT
# to SLVT, at most ECO_SLVT_MAX cells and within the specification's 25% of cells. A swapped
# cell keeps its footprint and pin shapes, so no wire changes and the gain is what the
# extraction of round 1 foretells. Hold is then mended at the fast corner where a swap took it;
# only the nets of cells that hold repair adds or sizes are routed again.
source [file dirname [info script]]/common.tcl

set round round2
set setup_margin [eco_env ECO_SETUP_MARGIN 60]
set hold_margin [eco_env ECO_HOLD_MARGIN 2]
set slvt_max [eco_env ECO_SLVT_MAX 2000]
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

# Edits: SLVT along the worst paths, then hold at the fast corner
set swapped [eco_swap_to_slvt $setup_margin $slvt_max]
puts "eco $round: $swapped cells swapped to SLVT"
if {[eco_slvt_share] > 25.0} {
  error "eco: SLVT over 25% of the cells"
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -verbose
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
