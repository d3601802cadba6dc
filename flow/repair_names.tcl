# Repair buffers and inverters of one database, by name: the list that flow/repair_buffers.tcl compares between stages

# Reads LAYOUT_ODB and writes NAMES_OUT: a header line naming the database, then one line "instance master" for each
# buffer or inverter that the repair commands named (rebuffer, split, load_slew, wire, remap), then a last line with
# the count, so that a cut list is seen. Stops on a missing database; an early stage may have none.
foreach variable {LAYOUT_ODB NAMES_OUT} {
  if {![info exists ::env($variable)]} {
    error "repair_names: $variable is not set"
  }
}
if {![file exists $::env(LAYOUT_ODB)]} {
  error "repair_names: no database $::env(LAYOUT_ODB)"
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

set out [open $::env(NAMES_OUT) w]
puts $out "# repair buffers and inverters of $::env(LAYOUT_ODB)"
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(rebuffer|split|load_slew|wire|remap)[0-9]} [$inst getName]] && [regexp {^(BUF|INV|CKINV)} $master]} {
    puts $out "[$inst getName] $master"
    incr count
  }
}
puts $out "# count $count"
close $out
puts "repair_names: $count repair buffers and inverters in $::env(LAYOUT_ODB)"
