# Tag-matching engine, revision C0, a faster speed grade: the specification's
# limits. ASAP7, core clock 1.1 GHz at SS 0.63 V 100 C with OCV, implemented
# anew from the RTL of the A0 and B0 revisions in the A0 outline;
# hold also at FF; setup uncertainty 3% of the period, hold uncertainty 8 ps;
# modes func and shift (scan shift at 100 MHz); signals on M1 to M7, grid on
# M8 and M9; static IR drop within 3% per rail; about 50,000 cells.

kind = "block"
kit = "asap7"

# Planned size about 50,000 cells; this is a ceiling at twice the estimate.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each 256x256 SRAM 6 mW, the 64x28 SRAM 0.5 mW.
macro_mw = { fakeram7_256x256 = 6.0, fakeram7_64x28 = 0.5 }

# Core clock: 1.1 GHz (909 ps), setup uncertainty 3% of the period.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

# Scan shift clock: 100 MHz on the same port.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# The clock port, in every mode.
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# Headers from the receive parser, west edge: 40% of the period.
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Host commands, north edge, from across the die: 50% of the period.
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Results to the completion engine, east edge: 45% of the period.
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Any other port in the functional mode.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift: 40% of the 10 ns shift period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one header and one post every 5 cycles, bins of up to 16 live
# entries (figure printed by the bench's workload run).
[[goal]]
figure = "bench_pair_interval_cycles"
max = 5.0

# Header latency: result at most 7 cycles after acceptance with one occupied
# row in its bin, plus one cycle per further row (worst excess over all runs).
[[goal]]
figure = "bench_max_hdr_latency_excess_cycles"
max = 0.0

# Throughput with the entries of a bin spread over its rows: the same rate for
# any bin of up to 16 live entries, measured by the bench's spread-bin run
# over the steady window that the specification defines.
[[goal]]
figure = "bench_max_spread_bin_pair_interval_cycles"
max = 5.0

# Outline: the A0 outline, which the chip's floorplan keeps for this engine.
[[goal]]
figure = "die_area_um2"
max = 79000
