# Sign-off of tme, revision B0: the A0 netlist at 1.0 GHz, reached by timing ECO rounds on the routed
# A0 layout (make b0); the same RTL, netlist, floorplan, pins, grid and clock tree
include = "signoff/tme_b0.limits.toml"
design = "design.json"

# The timing audit of the constraints ran past 60 minutes (the default patience of 3 times its time-out) on a
# loaded machine at this size; every tool's time-out is doubled again
patience = 6

# Build folders: a0 holds the routed A0 layout and its synthesis, b0 what make b0 writes from a copy
# of it; -D a0=FOLDER -D b0=FOLDER for others (the same as make's A0_BUILD and B0_BUILD)
[vars]
a0 = "build/flow"
b0 = "build/b0"

# The netlist is A0's synthesis: B0 changes no RTL
[files]
synth = "$a0/synth/tme.v"
def = "$b0/final.def"
gds = "$b0/final.gds"

# SRAMs: the kit's views; the 64x28 ships no model
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/fakeram7_64x28.v"]

# Modes: the functional clock at 1000 ps, with every port budget at A0's share of the period
[[mode]]
name = "func"
sdc = ["constraints/tme_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tme_b0_shift.sdc"]

# Supply feed points at the bump sites: a staggered array centred on the die, rows 25 um apart and sites 50 um apart
# in each row, every second row shifted by 25 um; VDD and VSS alternate along every row and every column, so both rails
# lie at the same distance from each die edge, one site per 2,500 um2 for each rail. Each point lies on the centre of
# the M9 strap of its rail nearest to the site. make bumps prints these lists again from the placed layout.
[power]
mode = "func"
# The workload run at B0's period, so that its activity and power are those of 1.0 GHz
workload = "test=workload +period_ns=1.0"
sources.VDD = [
  ["M9", 25.000, 22.31], ["M9", 25.000, 122.31], ["M9", 25.000, 222.31], ["M9", 45.000, 47.31], ["M9", 45.000, 147.31],
  ["M9", 75.000, 72.31], ["M9", 75.000, 172.31], ["M9", 95.000, 97.31], ["M9", 95.000, 197.31], ["M9", 125.000, 22.31],
  ["M9", 125.000, 122.31], ["M9", 125.000, 222.31], ["M9", 145.000, 47.31], ["M9", 145.000, 147.31], ["M9", 175.000, 72.31],
  ["M9", 175.000, 172.31], ["M9", 195.000, 97.31], ["M9", 195.000, 197.31], ["M9", 225.000, 22.31], ["M9", 225.000, 122.31],
  ["M9", 225.000, 222.31], ["M9", 245.000, 47.31], ["M9", 245.000, 147.31], ["M9", 275.000, 72.31], ["M9", 275.000, 172.31],
  ["M9", 295.000, 97.31], ["M9", 295.000, 197.31],
]
sources.VSS = [
  ["M9", 20.000, 72.31], ["M9", 20.000, 172.31], ["M9", 50.000, 97.31], ["M9", 50.000, 197.31], ["M9", 70.000, 22.31],
  ["M9", 70.000, 122.31], ["M9", 70.000, 222.31], ["M9", 100.000, 47.31], ["M9", 100.000, 147.31], ["M9", 120.000, 72.31],
  ["M9", 120.000, 172.31], ["M9", 150.000, 97.31], ["M9", 150.000, 197.31], ["M9", 170.000, 22.31], ["M9", 170.000, 122.31],
  ["M9", 170.000, 222.31], ["M9", 200.000, 47.31], ["M9", 200.000, 147.31], ["M9", 220.000, 72.31], ["M9", 220.000, 172.31],
  ["M9", 250.000, 97.31], ["M9", 250.000, 197.31], ["M9", 270.000, 22.31], ["M9", 270.000, 122.31], ["M9", 270.000, 222.31],
  ["M9", 300.000, 47.31], ["M9", 300.000, 147.31],
]

# Reset: asynchronous at the port, through the two-flop synchronizer in the functional mode
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset is asynchronous at the port and u_reset_sync synchronizes it"


# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# What the late change keeps from the routed A0 layout (make b0 copies its DEF to $b0/a0/final.def):
# ports, pin shapes and order, die and core, the clock tree (cells, places and sinks), the logic
# (only sizes, Vt flavours and buffers may differ, registers keep their names), the placement of
# every start cell, macros and taps included, and the power grid on the layers that carry it alone
# (V7 to M9; signals stay on M2 to M7).
[frozen]
start = "$b0/a0/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  # begin: what the rounds moved or added, written by scripts/eco_count.py (make b0-frozen); do not edit
  "_082529_",
  "_090315_",
  "_095686_",
  "_097947_",
  "_098457_",
  "_102160_",
  "_104735_",
  "_112845_",
  "rebuffer13770",
  "rebuffer13816",
  "rebuffer16745",
  "rebuffer16859",
  "rebuffer19097",
  "rebuffer21577",
  "rebuffer21621",
  "rebuffer21631",
  "rebuffer21638",
  "rebuffer21647",
  "rebuffer2185",
  "rebuffer24599",
  "rebuffer26667",
  "rebuffer27058",
  "rebuffer27985",
  "rebuffer27995",
  "rebuffer27999",
  "remap18108",
  "remap18172",
  "remap34162",
  # end: what the rounds moved or added
]
reason = "the ECO rounds move cells along late paths in round 1, legalization moves a resized cell that no longer fits its sites (the start cells listed), and cells that a round adds are named eco<round>_* (a pattern for each round that added some); make b0-frozen writes the list from the B0 and A0 DEFs"
