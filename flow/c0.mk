# Layout flow settings for revision C0: the A0 RTL at 1.1 GHz (909 ps), implemented anew in the A0 outline.
# Everything not set here is A0's (flow/config.mk); A0 and B0 never read this file.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Constraints and the period that synthesis aims at
export SDC_FILE              = $(TME_ROOT)/constraints/tme_c0_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
export TME_SDC_FILE           = $(SDC_FILE)

# The A0 outline, which the chip's floorplan keeps for this engine: core 313.254 x 241.110 um (5,801 sites of
# 0.054 um, 893 rows of 0.270 um), die 317.574 x 245.430 um = 77,942 um2 with its margin of eight rows
export TME_CORE_SIZE = 313.254 241.110

# Setup repair aims at 20 ps, not A0's 42: A0's margin kept 40.35 ps for the 1000 ps revision, and C0 has no later
# revision; the rest covers the flow's estimate against sign-off (A0: +57.7 ps after the tree on placement
# estimates, +67.3 ps at sign-off)
export SETUP_SLACK_MARGIN = 20

# Threshold voltages: LVT first (flops, clock buffers, taps and fill), RVT, and SLVT, so that setup repair can swap a
# cell on a late path to SLVT in its footprint before it sizes or buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Global placement: a target density of 0.55, not A0's 0.60, and one site of padding on each side of every cell.
# With A0's placement, C0's global route after its repair ends 1 or 2 tracks over on M2 or M4 at single gcell edges in
# the middle band (runs/c0-trial.rst: attempt 1 at 0.60, two edges at x 71.8 and 76.4 um in front of the west
# posted-receive column; at 0.55 alone one edge at the corner of the south-east column's control pins; at 0.60 with
# less M2 reserve, two edges at x 100 and 115 um): C0 synthesizes to 4% more standard-cell area than A0 (10,737 against
# 10,308 um2) in the same core, packed
# at its densest where the band's logic meets the SRAM pins. The padding spreads the pins of the densest rows; it
# applies in global placement only, so legalization still packs rows as A0's does
TME_PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1

# The scan enable network repaired for slew with scan_en free after the global route's repairs
# (flow/test_enable_repair.tcl): the constraints hold scan_en at 0, so no other repair sees the slew of that network,
# which sign-off checks against the 0.32 ns limit at SS; without it C0's layout broke the limit on clock-gate test
# enables (runs/mend-1.rst)
export TME_TEST_ENABLE_REPAIR = 1

# SLVT share: the specification allows 25% of the standard cells. With the entry move's store reservation C0's
# repairs left 27.1% (22,997 of 84,909 cells, make c0-measure). After the global route's repairs, flow/vt_recover.tcl
# swaps the SLVT cells with at least TME_VT_RECOVER_SLACK ps of setup slack back to LVT, most slack first, at most
# TME_VT_RECOVER_BATCH a pass, until the share is TME_SLVT_TARGET_PCT, and the flow stops if it stays over 25%
# (runs/c0-route-4.rst)
export TME_SLVT_TARGET_PCT ?= 23
export TME_VT_RECOVER_SLACK ?= 60
export TME_VT_RECOVER_BATCH ?= 1000
