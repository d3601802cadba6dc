# Sign-off of tme, revision A0
include = "signoff/tme_a0.limits.toml"
design = "design.json"

# Build folder of the layout flow; -D build=FOLDER for another
[vars]
build = "build/flow"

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

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tme_shift.sdc"]

# Supply feed points at the bump sites: each rail has bumps on a 50 um grid, VDD at (25 + 50i, 25 + 50j) um and
# VSS at (50 + 50i, 50 + 50j) um from the die's origin, on the centre of the M9 strap under each site.
# make bumps prints these lists again from the placed layout; they change with the outline.
[power]
mode = "func"
sources.VDD = [
  ["M9", 25.000, 25.0], ["M9", 25.000, 75.0], ["M9", 25.000, 125.0], ["M9", 25.000, 175.0], ["M9", 25.000, 225.0],
  ["M9", 75.000, 25.0], ["M9", 75.000, 75.0], ["M9", 75.000, 125.0], ["M9", 75.000, 175.0], ["M9", 75.000, 225.0],
  ["M9", 125.000, 25.0], ["M9", 125.000, 75.0], ["M9", 125.000, 125.0], ["M9", 125.000, 175.0], ["M9", 125.000, 225.0],
  ["M9", 175.000, 25.0], ["M9", 175.000, 75.0], ["M9", 175.000, 125.0], ["M9", 175.000, 175.0], ["M9", 175.000, 225.0],
  ["M9", 225.000, 25.0], ["M9", 225.000, 75.0], ["M9", 225.000, 125.0], ["M9", 225.000, 175.0], ["M9", 225.000, 225.0],
  ["M9", 275.000, 25.0], ["M9", 275.000, 75.0], ["M9", 275.000, 125.0], ["M9", 275.000, 175.0], ["M9", 275.000, 225.0],
]
sources.VSS = [
  ["M9", 50.000, 50.0], ["M9", 50.000, 100.0], ["M9", 50.000, 150.0], ["M9", 50.000, 200.0], ["M9", 100.000, 50.0],
  ["M9", 100.000, 100.0], ["M9", 100.000, 150.0], ["M9", 100.000, 200.0], ["M9", 150.000, 50.0], ["M9", 150.000, 100.0],
  ["M9", 150.000, 150.0], ["M9", 150.000, 200.0], ["M9", 200.000, 50.0], ["M9", 200.000, 100.0], ["M9", 200.000, 150.0],
  ["M9", 200.000, 200.0], ["M9", 250.000, 50.0], ["M9", 250.000, 100.0], ["M9", 250.000, 150.0], ["M9", 250.000, 200.0],
  ["M9", 300.000, 50.0], ["M9", 300.000, 100.0], ["M9", 300.000, 150.0], ["M9", 300.000, 200.0],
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
