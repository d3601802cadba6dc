# Scan shift mode constraints, revision C0 (the shift clock is unchanged from A0)
source /opt/signoff/sdc.tcl

# Shift clock
set period 10000.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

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

# Every port, 40% of the shift period
set_input_delay {*}$outside -min 0.0 [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max [expr {0.40 * $period}] [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay {*}$outside -min 0.0 [all_outputs]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [all_outputs]

# The reset is asynchronous at the port and enters through the two-flop synchronizer, so it gets a bound of one shift period and no hold check
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset, which the synchronizer samples
set_false_path -hold -from [get_ports rst_n]
