# Functional mode constraints, revision C0: 1.1 GHz, a new implementation of the A0 RTL in the A0 outline
source /opt/signoff/sdc.tcl

# Core clock, 909 ps, setup uncertainty 3% of the period (27.3 ps, the specification's figure); TME_PERIOD_PS gives
# another period for what-if reports, with the uncertainty still 3% of it
set period 909.0
if {[info exists ::env(TME_PERIOD_PS)]} {
  set period $::env(TME_PERIOD_PS)
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {round(0.3 * $period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Scan enable is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set data_inputs [get_ports -filter "direction == input" {hdr_* cmd_* res_* scan_in* scan_en rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 5.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x28}]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Header interface, west edge
set_input_delay {*}$outside -min 0.0 [get_ports -filter "direction == input" hdr_*]
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports -filter "direction == input" hdr_*]
set_output_delay {*}$outside -min 0.0 [get_ports -filter "direction == output" hdr_*]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports -filter "direction == output" hdr_*]

# Command interface, north edge
set_input_delay {*}$outside -min 0.0 [get_ports -filter "direction == input" cmd_*]
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports -filter "direction == input" cmd_*]
set_output_delay {*}$outside -min 0.0 [get_ports -filter "direction == output" cmd_*]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports -filter "direction == output" cmd_*]

# Result interface, east edge
set_input_delay {*}$outside -min 0.0 [get_ports -filter "direction == input" res_*]
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports -filter "direction == input" res_*]
set_output_delay {*}$outside -min 0.0 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports -filter "direction == output" res_*]

# Test and reset ports, south edge
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* rst_n}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_in* rst_n}]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports scan_out*]

# The reset is asynchronous at the port and enters through the two-flop synchronizer, so it gets a bound of one period and no hold check
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset, which the synchronizer samples
set_false_path -hold -from [get_ports rst_n]
