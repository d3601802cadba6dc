# Sign-off of tme, revision C0: the A0 RTL at 1.1 GHz (909 ps), implemented anew in the A0 outline (flow/c0.mk)
include = "signoff/tme_c0.limits.toml"
design = "design.json"

# The timing audit of the constraints ran past 60 minutes (the default patience of 3 times its time-out) on a
# loaded machine at this size; every tool's time-out is doubled again
patience = 6

# Build folder of the C0 layout flow (make's C0_BUILD); -D build=FOLDER for another
[vars]
build = "build/c0"

[files]
synth = "$build/synth/tme.v"
def = "$build/final.def"
gds = "$build/final.gds"

# SRAMs: the kit's views; the 64x28 ships no model
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/fakeram7_64x28.v"]

# Modes: the functional clock at 909 ps, with every port budget at A0's share of the period
[[mode]]
name = "func"
sdc = ["constraints/tme_c0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tme_c0_shift.sdc"]

# Supply feed points at the bump sites: a staggered array centred on the die, rows 25 um apart and sites 50 um apart
# in each row, every second row shifted by 25 um; VDD and VSS alternate along every row and every column, so both rails
# lie at the same distance from each die edge, one site per 2,500 um2 for each rail. Each point lies on the centre of
# the M9 strap of its rail nearest to the site. make bumps prints these lists again from the placed layout.
[power]
mode = "func"
# The workload run at C0's period, so that its activity and power are those of 1.1 GHz
workload = "test=workload +period_ns=0.909"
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
