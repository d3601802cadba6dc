# Setup repair after placement

# Every data port keeps a buffer (or an inverter) between it and the logic: sign-off requires one, and the chip's
# driver or load then always sees the same cell. Timing-driven global placement may take a port buffer out on a
# critical port path (hdr_valid in run route 7), so a port that now meets logic gets a buffer again, and every port
# buffer is then kept as it is through the repairs that follow. The clock port and scan_en, whose nets feed trees
# built from the port, and ports that meet a register directly (the scan inputs) are left out.
set block [ord::get_db_block]
set port_buffer_cell BUFx3_ASAP7_75t_L
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set port_name [$bterm getName]
  if {$net eq "NULL" || $port_name in {clk scan_en}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master_name]} {
    continue
  }
  if {![regexp {^(BUF|INV)} $master_name]} {
    set safe_name [string map {[ _ ] _} $port_name]
    if {[$bterm getIoType] eq "INPUT"} {
      set inst [insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
        -buffer_name port_buffer_$safe_name -net_name port_net_$safe_name]
    } else {
      set inst [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
        -buffer_name port_buffer_$safe_name -net_name port_net_$safe_name]
    }
    set inst [$block findInst [get_full_name $inst]]
    puts "TME: port $port_name met $master_name; a $port_buffer_cell put between"
    incr added
  }
  $inst setDoNotTouch 1
  incr kept
}
puts "TME: $added port buffers put back, $kept port buffers and inverters kept as they are through repair"

# Repair to the margin that the 1000 ps revision needs, ahead of legalization
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TME_SETUP_MARGIN) -repair_tns 100 -verbose
report_worst_slack -max -digits 1
