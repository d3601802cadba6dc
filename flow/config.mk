# Layout flow settings for tme

# Design and platform
export DESIGN_NAME     = tme
export DESIGN_NICKNAME = tme
export PLATFORM        = asap7
ifeq ($(TME_ROOT),)
  TME_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
export TME_ROOT
TME_BUILD ?= build/flow
export TME_BUILD
export WORK_HOME       = $(TME_ROOT)/$(TME_BUILD)/orfs
export FLOW_VARIANT    = base
export NUM_CORES      ?= 8

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES   = $(TME_ROOT)/$(TME_BUILD)/synth/tme.v
export SDC_FILE              = $(TME_ROOT)/constraints/tme_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1041.6

# Cells: LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT
export CORNER       = WC

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Corners: slow for setup, fast for hold
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells kept out; the Makefile passes this list on the command line, because the platform overwrites DONT_USE_CELLS
export TME_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHLx* DLLx*

# Floorplan: outline from the utilization, macros, pins, taps and grid by script
export TME_UTILIZATION     = 0.48
export TME_ASPECT          = 1.3
export TME_GROWTH          = 0.20
# The outline that the chip's floorplan keeps for this engine, as released: core 313.254 x 241.110 um (5,801 sites
# of 0.054 um, 893 rows of 0.270 um), die 317.574 x 245.430 um = 77,942 um2. The utilization above sized it from
# the first synthesis; with the mended header admission it would give 314.064 x 241.650 um (runs/mend-1.rst), so
# the outline is fixed. An empty TME_CORE_SIZE sizes the core from the utilization again
TME_CORE_SIZE ?= 313.254 241.110
export TME_CORE_SIZE
export PRE_FLOORPLAN_TCL   = $(TME_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL       = $(TME_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(TME_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TME_ROOT)/flow/macros.tcl
export TAPCELL_TCL         = $(TME_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(TME_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(TME_ROOT)/flow/pdn_straps.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACE_HALO    = 2.16 1.08

# Routing layers: signals on M1 to M7, the grid on M8 and M9
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement. TME_PLACE_DENSITY is the global placement's target density. A higher one packs the logic closer and
# needs fewer repair buffers, but with release 1.0's hold buffers 0.70 and 0.75 left an overflow in global routing
# (runs/repair-placement-1.rst). Release 1.0 to 1.2 used 0.60; with the entry move's store reservation the global
# route at 0.60 ended 2 tracks over at two gcell edges, near (224.6, 153.3) and (240.5, 115.7) um, and at 0.58 without
# overflow (runs/a0-route-10.rst)
TME_PLACE_DENSITY ?= 0.58
export PLACE_DENSITY          = $(TME_PLACE_DENSITY)
# One site of padding on each side of every cell, in global placement only. With the RTL of release 1.2, placement at 0.60
# without it left one M2 track over at a single gcell edge at (219.5, 111.2) um, where the band's logic meets the
# south-east SRAM column's pins (tightest area 117% at (240.5, 103.7) um); 0.58 without it left one track over as
# well; with it the global route ends without overflow (runs/mend-1.rst). TME_CELL_PAD=0 builds without it
TME_CELL_PAD ?= 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = $(TME_CELL_PAD)
# TME_GPL_NET_WEIGHT_MAX, when given, sets how strongly timing-driven global placement weights nets by slack (the
# placer's default is 5): 10 took fewer repair buffers and more slack after the clock tree, but also left an overflow
# in global routing (runs/repair-placement-1.rst). Empty keeps the placer's default (release 1.0)
TME_GPL_NET_WEIGHT_MAX ?=
ifneq ($(TME_GPL_NET_WEIGHT_MAX),)
  export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_weight_max $(TME_GPL_NET_WEIGHT_MAX)
endif
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TME_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL        = $(TME_ROOT)/flow/repair.tcl

# Repair margins in ps; the setup margin leaves room for the 1000 ps revision. The hold margin covers what sign-off's
# parasitics take from the flow's. uniform: one margin of 25 ps on every endpoint (15 ps left an input port's path
# 0.2 ps short at FF, run route 5; release 1.0). classes: a margin per endpoint class from the worst difference between
# the flow's last repair view and sign-off at any corner, plus a 3 ps guard (make hold-margin on release 1.0,
# runs/hold-margin-1.0.txt; doc/plan.rst, "Hold margins"); flow/hold_margins.tcl sets the larger ones
export SETUP_SLACK_MARGIN = 42
export TME_HOLD_MARGINS ?= classes
ifeq ($(TME_HOLD_MARGINS),classes)
export HOLD_SLACK_MARGIN  = 11
else
export HOLD_SLACK_MARGIN  = 25
endif
export TME_HOLD_MARGIN_ACROSS = 20
export TME_HOLD_MARGIN_PORT   = 23
export TME_HOLD_MARGIN_SRAM   = 16
export TME_SETUP_MARGIN   = $(SETUP_SLACK_MARGIN)
export TNS_END_PERCENT    = 100

# Slew and capacitance margins in percent: repair sees placement-estimated wires, and the
# extracted ones left clock-gate test enables 7% over the slew limit at SS without them
export SLEW_MARGIN = 20
export CAP_MARGIN  = 10

# Clock tree: the tree builder from the port (stock), or a trunk by script to three taps with leaf trees below them
# (trunk); either way the SRAM clock pins are set aside before the tree and hung on the register tree after it
export TME_CLOCK_TREE        ?= stock
export TME_CLOCK_SKEW_TARGET = 50
export TME_CLOCK_BUFFERS     = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export TME_SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# Earlier SRAM clock: empty keeps release 1.0's rule (each SRAM clock buffer fed from the input net of the nearest leaf
# buffer); a number of ps moves each buffer to the tree net that brings its SRAM clock pin that much before the earliest
# register at the slow corner, but no earlier than the skew guard below the latest register (flow/sram_clock_early.tcl). 20 ps: the SRAM inputs' 50 ps hold then needs few cells, and
# the skew with the SRAM pins stays under 62 ps at every corner (runs/a0-sram-clock-1.rst)
export TME_SRAM_CLOCK_EARLY       ?= 20
export TME_SRAM_CLOCK_SKEW_GUARD  ?= 65
export TME_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export PRE_CTS_TCL           = $(TME_ROOT)/flow/clock_trunk.tcl
export POST_CTS_TCL          = $(TME_ROOT)/flow/post_cts.tcl

# Scan chains ordered again after the tree, by clock leaf (flow/scan_order.tcl); 0 keeps the order of the stitch
# (release 1.0)
export TME_SCAN_ORDER ?= 1

# Delay cells that hold repair alone may use (flow/hold_cells.tcl): the platform's HB1xp67 to HB4xp67 in the two Vt
# flavours of the flow; empty: buffers only (release 1.0)
export TME_HOLD_CELLS ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
                         HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Repair after the tree is the hook's own, from the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export TME_SDC_FILE           = $(SDC_FILE)
export TME_HOLD_MARGIN        = $(HOLD_SLACK_MARGIN)

# Routing: the flow stops after global routing unless it ends without overflow
export PRE_GLOBAL_ROUTE_TCL  = $(TME_ROOT)/flow/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TME_ROOT)/flow/grt_check.tcl
# Slew repair of the scan enable network with scan_en free, after the global route's repairs (flow/test_enable_repair.tcl):
# 0 for A0, whose sign-off passed the slew limit without it; C0 sets 1
export TME_TEST_ENABLE_REPAIR ?= 0

# The final stage
export PRE_FINAL_REPORT_TCL = $(TME_ROOT)/flow/final_report.tcl

# Reports
export SKIP_REPORT_METRICS = 1
