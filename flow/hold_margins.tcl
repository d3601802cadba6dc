# Hold margins by endpoint class
#
# The flow's hold repair (after the tree in flow/post_cts.tcl, and in the global route stage) aims every endpoint at one
# margin, HOLD_SLACK_MARGIN. The margin covers what sign-off's extracted parasitics take from the flow's estimates, and
# that difference depends on the kind of endpoint (make hold-margin, runs/hold-margin-1.0.txt, and doc/plan.rst, "Hold
# margins"). HOLD_SLACK_MARGIN is set for the classes whose difference is small; the classes that need more get it as
# a hold uncertainty on the clock pin of their capturing register or SRAM, which raises the hold requirement of that
# register's checks alone and is written into the stage's constraints, so the global route stage repairs to it too.
# A pin uncertainty replaces the clock's own hold uncertainty there, so the value set is the clock's plus the extra.
#
# Classes with more margin, each with its own variable (ps of margin in all, the base margin included):
#   TME_HOLD_MARGIN_ACROSS  flops whose scan input comes from a flop on another clock net (leaf) of the tree
#   TME_HOLD_MARGIN_PORT    flops and SRAMs that capture a path from a data input port
#   TME_HOLD_MARGIN_SRAM    the SRAMs' clock pins
# The base margin is TME_HOLD_MARGIN (HOLD_SLACK_MARGIN). Sourced after the constraints are read.

foreach name {TME_HOLD_MARGIN TME_HOLD_MARGIN_ACROSS TME_HOLD_MARGIN_PORT TME_HOLD_MARGIN_SRAM TME_SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold margins: $name is not set"
  }
}

# The clock's own hold uncertainty, from the constraints file
proc tme_clock_hold_uncertainty {sdc_file} {
  set handle [open $sdc_file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[get_clocks clk\]} $text -> value]} {
    error "hold margins: no hold uncertainty of clock clk in $sdc_file"
  }
  return $value
}

# The flop that drives a net, looking through buffers, inverters and delay cells; "" for anything else
proc tme_driving_flop {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^SDF} $master_name]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Raise the hold uncertainty of a register's clock pin to the clock's value plus an extra; the largest extra wins
proc tme_raise_hold {pin_name extra} {
  upvar ::tme_hold_extra extras
  if {![info exists extras($pin_name)] || $extras($pin_name) < $extra} {
    set extras($pin_name) $extra
  }
}

set base $::env(TME_HOLD_MARGIN)
set clock_uncertainty [tme_clock_hold_uncertainty $::env(TME_SDC_FILE)]
array unset ::tme_hold_extra
set block [ord::get_db_block]

# Scan links across clock leaves: the capturing flop's clock net differs from the launching flop's
set across 0
set links 0
set across_extra [expr {$::env(TME_HOLD_MARGIN_ACROSS) - $base}]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set launch [tme_driving_flop [[$inst findITerm SI] getNet]]
  if {$launch eq ""} {
    continue
  }
  incr links
  set capture_clock [[$inst findITerm CLK] getNet]
  set launch_clock [[$launch findITerm CLK] getNet]
  if {$capture_clock ne $launch_clock} {
    tme_raise_hold [$inst getName]/CLK $across_extra
    incr across
  }
}
puts "TME: hold margins: $across of $links scan links cross clock leaves, margin $::env(TME_HOLD_MARGIN_ACROSS) ps"

# Registers and SRAMs that capture paths from the data input ports
set port_extra [expr {$::env(TME_HOLD_MARGIN_PORT) - $base}]
set data_ports [get_ports -filter "direction == input" {hdr_* cmd_* res_* scan_in*}]
if {![llength $data_ports]} {
  error "hold margins: no data input port found"
}
set captured 0
foreach path_end [find_timing_paths -from $data_ports -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set end_pin [get_property $path_end endpoint]
  if {[$end_pin is_top_level_port]} {
    continue
  }
  set inst [$block findInst [get_full_name [$end_pin instance]]]
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF} $master_name]} {
    tme_raise_hold [$inst getName]/CLK $port_extra
    incr captured
  } elseif {[regexp {^fakeram} $master_name]} {
    tme_raise_hold [$inst getName]/clk $port_extra
    incr captured
  }
}
puts "TME: hold margins: $captured endpoints capture input port paths, margin $::env(TME_HOLD_MARGIN_PORT) ps"

# SRAM clock pins
set sram_extra [expr {$::env(TME_HOLD_MARGIN_SRAM) - $base}]
set srams 0
foreach inst [$block getInsts] {
  if {[regexp {^fakeram} [[$inst getMaster] getName]]} {
    tme_raise_hold [$inst getName]/clk $sram_extra
    incr srams
  }
}
if {!$srams} {
  error "hold margins: no SRAM found"
}
puts "TME: hold margins: $srams SRAM clock pins, margin $::env(TME_HOLD_MARGIN_SRAM) ps"

# Apply: one hold uncertainty per clock pin
set applied 0
foreach pin_name [array names ::tme_hold_extra] {
  set extra $::tme_hold_extra($pin_name)
  if {$extra <= 0} {
    continue
  }
  set pin [get_pins $pin_name]
  if {![llength $pin]} {
    error "hold margins: no pin $pin_name"
  }
  set_clock_uncertainty -hold [expr {$clock_uncertainty + $extra}] $pin
  incr applied
}
puts "TME: hold margins: base $base ps, hold uncertainty raised on $applied clock pins (clock's own $clock_uncertainty ps)"
