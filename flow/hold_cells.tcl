# Delay cells for hold repair alone
#
# TME_HOLD_CELLS names library cells (patterns allowed) that hold repair may insert and no other step may: they are
# taken off the don't-use list and reserved for hold repair (set_hold_only), so that repair_design, setup repair and
# power recovery do not choose them and do not resize hold cells into them. Empty (the default, release 1.0): hold
# repair inserts buffers only.
#
# The platform keeps all fractional-drive cells (*xp*) off its list "to ease congestion": a cell of drive 0.67 driving a
# long wire or many loads is slow and has a slow edge, and such weak cells spread over a crowded die cost routing
# resources for the logic they serve. A hold delay cell does the opposite job: it sits beside the one pin it drives
# (a scan input, a data pin), its load is that pin and a short wire, and its slow output is what it is for. The
# platform's delay cells HB1xp67 to HB4xp67 give about 13, 20, 27 and 35 ps at FF (RVT, 10 ps input edge, 0.36 fF)
# for the area of a BUFx1 to BUFx4 (0.058 to 0.102 um2), against 14 to 16 ps of a BUFx2 (0.073 um2); their load
# limit is 23 fF, a quarter of a BUFx2's. The flow's slew and capacitance repair still checks every net they drive.
#
# This file is sourced by the clock tree stage's hook after setup repair, before hold repair, and by the global routing
# stage's first hook. ORFS's global routing stage bars DONT_USE_CELLS again after that hook, which would bar the
# reserved cells from hold repair too (its repair then inserted buffers only): so the stage's bar is
# applied here, and the variable is emptied for the rest of this stage's process, which then does not apply it again.

if {![info exists ::env(TME_HOLD_CELLS)] || [string trim $::env(TME_HOLD_CELLS)] eq ""} {
  return
}
set tme_hold_cells [get_lib_cells $::env(TME_HOLD_CELLS)]
if {![llength $tme_hold_cells]} {
  error "TME_HOLD_CELLS: no library cell matches $::env(TME_HOLD_CELLS)"
}
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
  set ::env(DONT_USE_CELLS) ""
}
unset_dont_use $tme_hold_cells
set_hold_only $tme_hold_cells
puts "TME: reserved for hold repair: [lsort -unique [lmap cell $tme_hold_cells {get_name $cell}]]"
report_dont_use
