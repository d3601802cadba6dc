# Build of the tme block
include tools/tools.mk

# Settings
N_SEARCH ?= 3
TME_CLOCK_TREE ?= stock
TME_SCAN_ORDER ?= 0
TME_HOLD_CELLS ?=
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
STAMPS := $(BUILD)/stamps
RTL_LIST ?= $(BUILD)/rtl_files.txt
SDC_FUNC ?= constraints/tme_func.sdc
SDC_SHIFT ?= constraints/tme_shift.sdc
# The layout flow's settings: A0's, or a revision's file that includes them and sets its own (C0: flow/c0.mk)
FLOW_CONFIG ?= flow/config.mk
FLOW_EXTRA := $(filter-out flow/config.mk,$(FLOW_CONFIG))
# Threads of the tool runs that read a layout (writing DEF, views, measurements, pictures); the layout flow has NUM_CORES
TOOL_THREADS ?= 8
# Sign-off configuration of the revision that this build folder holds, and its thread count
SIGNOFF_CONFIG ?= signoff/tme_a0.toml
SIGNOFF_THREADS ?= 8
# Setup uncertainty that synthesis adds its margin to; empty: the script's default, A0's 31.3 ps
SETUP_UNCERTAINTY_PS ?=
# Threads of synthesis
SYNTH_THREADS ?= 8
NETLIST := $(BUILD)/synth/tme.v
RESULTS := $(BUILD)/orfs/results/asap7/tme/base
FLOORPLAN_DEF := $(BUILD)/floorplan.def
PLACED_DEF := $(BUILD)/place.def
EARLY_OUT ?= build/signoff-early

# The layout flow, run on its own scripts and hooks
DONT_USE := $(shell sed -n 's/^export TME_DONT_USE *= *//p' flow/config.mk)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
        TME_ROOT=$(CURDIR) TME_BUILD=$(BUILD) OPENROAD_EXE=$(LAYPNR) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: hold-count grt-check-fault signoff-a0 signoff-b0 signoff-all-b0 signoff-all ci ci-function ci-layout conformance cell-count sram-timing all synth floorplan place cts route final views measure test-checks signoff early picture report rtl-list design-json bumps clean-flow FORCE
all: place

# Inputs of each stage, hashed by content: a stage runs again only when its hash changes. A stage that deletes a
# later stage's results deletes that stage's hash too, so that the later stage runs again even when its inputs come
# out the same. The release run checks A0 from two makes at once, so each writes its own temporary file
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); \
	{ echo '$(2)'; cat $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# RTL file list, from rtl/ unless RTL_LIST is given
$(BUILD)/rtl_files.txt: FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); \
	ls rtl/*.v | sort > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else chmod 644 $$new; mv -f $$new $@; fi
rtl-list: $(BUILD)/rtl_files.txt

# Sign-off's design description takes the same files
design-json:
	python3 -c 'import glob, json; d = json.load(open("design.json")); d["files"] = sorted(glob.glob("rtl/*.v")); open("design.json", "w").write(json.dumps(d, indent=2) + "\n")'

# Synthesis
$(STAMPS)/synth.hash: $(RTL_LIST) FORCE
	$(call stamp,$(RTL_LIST) $$(cat $(RTL_LIST)) tools/synth.tcl tools/tools.mk $(SDC_FUNC),N_SEARCH=$(N_SEARCH)$(if $(SETUP_UNCERTAINTY_PS), SETUP_UNCERTAINTY_PS=$(SETUP_UNCERTAINTY_PS)))

$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(@D)
	@echo "synth: N_SEARCH=$(N_SEARCH), sources from $(RTL_LIST)"
	SYNTH_NETLIST=$@ SYNTH_RTL_LIST=$(RTL_LIST) SYNTH_SDC=$(SDC_FUNC) N_SEARCH=$(N_SEARCH) \
	  $(if $(SETUP_UNCERTAINTY_PS),SETUP_UNCERTAINTY_PS=$(SETUP_UNCERTAINTY_PS)) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_CMD) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)" $(BUILD)/synth/synth.log

synth: $(NETLIST)

# Floorplan: outline, SRAMs, pins, scan flops, taps and power grid
$(STAMPS)/floorplan.hash: FORCE | $(NETLIST)
	$(call stamp,$(NETLIST) flow/config.mk $(FLOW_EXTRA) flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_straps.tcl $(SDC_FUNC),)

$(FLOORPLAN_DEF): $(STAMPS)/floorplan.hash
	@echo "floorplan: from $(NETLIST)"
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_* $(STAMPS)/place.hash
	$(ORFS) do-yosys do-1_synth do-floorplan
	LAYOUT_ODB=$(RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(LAYPNR) -exit -no_init -threads $(TOOL_THREADS) flow/write_def.tcl > $(BUILD)/write_floorplan_def.log 2>&1

floorplan: $(FLOORPLAN_DEF)

# Placement: global placement, scan stitching, repair and detailed placement
$(STAMPS)/place.hash: FORCE | $(FLOORPLAN_DEF)
	$(call stamp,$(RESULTS)/2_floorplan.odb flow/config.mk $(FLOW_EXTRA) flow/scan_stitch.tcl flow/repair.tcl $(SDC_FUNC),$(if $(TME_PLACE_DENSITY),TME_PLACE_DENSITY=$(TME_PLACE_DENSITY))$(if $(TME_GPL_NET_WEIGHT_MAX), TME_GPL_NET_WEIGHT_MAX=$(TME_GPL_NET_WEIGHT_MAX)))

$(PLACED_DEF): $(STAMPS)/place.hash
	@echo "place: from $(RESULTS)/2_floorplan.odb"
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	LAYOUT_ODB=$(RESULTS)/3_place.odb LAYOUT_DEF=$@ $(LAYPNR) -exit -no_init -threads $(TOOL_THREADS) flow/write_def.tcl > $(BUILD)/write_place_def.log 2>&1

place: $(PLACED_DEF)

# Clock tree: trunk and taps, leaf trees, SRAM clocks, timing repair
CTS_DEF := $(BUILD)/cts.def
$(STAMPS)/cts.hash: FORCE | $(PLACED_DEF)
	$(call stamp,$(RESULTS)/3_place.odb flow/config.mk $(FLOW_EXTRA) flow/clock_trunk.tcl flow/post_cts.tcl flow/hold_margins.tcl flow/sram_clock_early.tcl flow/scan_order.tcl flow/hold_cells.tcl $(SDC_FUNC),TME_CLOCK_TREE=$(TME_CLOCK_TREE) TME_HOLD_MARGINS=$(TME_HOLD_MARGINS) TME_SRAM_CLOCK_EARLY=$(TME_SRAM_CLOCK_EARLY) TME_SCAN_ORDER=$(TME_SCAN_ORDER) TME_HOLD_CELLS=$(TME_HOLD_CELLS))

$(CTS_DEF): $(STAMPS)/cts.hash
	@echo "cts: from $(RESULTS)/3_place.odb"
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_* $(STAMPS)/route.hash $(STAMPS)/final.hash
	$(ORFS) do-cts
	LAYOUT_ODB=$(RESULTS)/4_cts.odb LAYOUT_DEF=$@ $(LAYPNR) -exit -no_init -threads $(TOOL_THREADS) flow/write_def.tcl > $(BUILD)/write_cts_def.log 2>&1

cts: $(CTS_DEF)

# Hold cells by endpoint class, scan-in links by clock leaf, and timing in both modes, of a database after the tree
# (the clock tree stage's by default; HOLD_COUNT_SPEF gives extracted parasitics of a routed one)
HOLD_COUNT_ODB ?= $(RESULTS)/4_cts.odb
HOLD_COUNT_SPEF ?=
hold-count:
	@for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_count.tcl LAYOUT_ODB=$(abspath $(HOLD_COUNT_ODB)) \
	    SDC=$(CURDIR)/constraints/tme_$$mode.sdc SPEF=$(if $(HOLD_COUNT_SPEF),$(abspath $(HOLD_COUNT_SPEF))) \
	    RUN_LOG_NAME_STEM=hold_count_$$mode > $(BUILD)/hold_count_$$mode.log 2>&1 || { tail -5 $(BUILD)/hold_count_$$mode.log; exit 1; }; \
	  grep -h "^FAIL" $(BUILD)/hold_count_$$mode.log && exit 1; \
	  grep -h "^hold \|^design\|^scan links\|^mode" $(BUILD)/hold_count_$$mode.log | grep -v "^hold master" | \
	    if [ $$mode = func ]; then cat; else grep "^mode"; fi; \
	done

# Routing: global route with repair, detailed route, fill cells
ROUTED := $(RESULTS)/5_route.odb
$(STAMPS)/route.hash: FORCE | $(CTS_DEF)
	$(call stamp,$(RESULTS)/4_cts.odb flow/config.mk $(FLOW_EXTRA) flow/grt_layers.tcl flow/grt_check.tcl flow/test_enable_repair.tcl flow/vt_recover.tcl flow/hold_cells.tcl,TME_HOLD_MARGINS=$(TME_HOLD_MARGINS) TME_HOLD_CELLS=$(TME_HOLD_CELLS))

$(ROUTED): $(STAMPS)/route.hash
	@echo "route: from $(RESULTS)/4_cts.odb"
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(STAMPS)/final.hash
	$(ORFS) do-route

route: $(ROUTED)

# The global route stage alone, for trials judged before detailed routing: its database, 5_1_grt.odb, and the
# overflow check's report; `make route` runs the stage again with detailed routing
.PHONY: grt
grt: $(CTS_DEF)
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(STAMPS)/route.hash $(STAMPS)/final.hash
	$(ORFS) do-5_1_grt

# Setup slack by path class (flow/path_classes.tcl) of the global route stage's database, at SS, on that route
PATH_CLASSES_ODB ?= $(RESULTS)/5_1_grt.odb
PATH_CLASSES_PARASITICS ?= global_routing
.PHONY: path-classes
path-classes:
	@mkdir -p $(BUILD)
	LAYOUT_ODB=$(PATH_CLASSES_ODB) SDC=$(SDC_FUNC) PARASITICS=$(PATH_CLASSES_PARASITICS) FLOW_HOME=$(FLOW_HOME) TME_ROOT=$(CURDIR) \
	  $(LAYPNR) -exit -no_init -threads 4 flow/path_classes.tcl > $(BUILD)/path_classes.log 2>&1 || { grep -h "^FAIL" $(BUILD)/path_classes.log; tail -5 $(BUILD)/path_classes.log; exit 1; }
	@grep -h "^path classes\|^class\|^worst" $(BUILD)/path_classes.log | tee $(BUILD)/path_classes.rpt

# Pictures of a stage's DEF routed globally as the flow's global route stage routes it: the placed cells and the
# router's congestion heat map (flow/grt_picture.tcl)
GRT_PICTURE_DEF ?= $(CTS_DEF)
.PHONY: grt-picture
grt-picture:
	@mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(GRT_PICTURE_DEF) PICTURE_DIR=$(BUILD)/pictures FLOW_HOME=$(FLOW_HOME) TME_ROOT=$(CURDIR) \
	  $(OPENROAD) -exit -no_init -threads $(TOOL_THREADS) flow/grt_picture.tcl > $(BUILD)/grt_picture.log 2>&1 || { grep -h "^FAIL" $(BUILD)/grt_picture.log; tail -5 $(BUILD)/grt_picture.log; exit 1; }
	@grep -h "^grt pictures" $(BUILD)/grt_picture.log

# Fault case of the check after global routing: with half of each layer held back it must stop
grt-check-fault:
	@mkdir -p $(BUILD)/grt-check-fault
	LAYOUT_ODB=$(RESULTS)/5_1_grt.odb TME_ROOT=$(CURDIR) TME_TEST_ENABLE_REPAIR=0 REPORTS_DIR=$(BUILD)/grt-check-fault RESULTS_DIR=$(BUILD)/grt-check-fault \
	  $(LAYPNR) -exit -no_init -threads 8 tests/grt_check_fault.tcl > $(BUILD)/grt-check-fault/run.log 2>&1 || true
	@grep -h "^grt-check-fault:" $(BUILD)/grt-check-fault/run.log || { echo "grt-check-fault: FAIL: no verdict"; exit 1; }
	@grep -q "^grt-check-fault: PASS" $(BUILD)/grt-check-fault/run.log

# Fault case of C0's scan enable repair (flow/test_enable_repair.tcl) on its global route stage's database: it must pass
# there as it is, and stop once the scan_en port is held to a slew of 1 ps (make c0-test-enable-repair-fault)
FLOW_SLEW_MARGIN := $(shell sed -n 's/^export SLEW_MARGIN *= *//p' flow/config.mk)
FLOW_CAP_MARGIN := $(shell sed -n 's/^export CAP_MARGIN *= *//p' flow/config.mk)
.PHONY: test-enable-repair-fault
test-enable-repair-fault:
	@mkdir -p $(BUILD)/test-enable-repair-fault
	TME_CORNER=slow LAYOUT_ODB=$(RESULTS)/5_1_grt.odb SDC=$(SDC_FUNC) TME_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) SLEW_MARGIN=$(FLOW_SLEW_MARGIN) CAP_MARGIN=$(FLOW_CAP_MARGIN) \
	  $(LAYPNR) -exit -no_init -threads 4 tests/test_enable_repair_fault.tcl > $(BUILD)/test-enable-repair-fault/run.log 2>&1 || true
	@grep -h "^test-enable-repair-fault:" $(BUILD)/test-enable-repair-fault/run.log || { echo "test-enable-repair-fault: FAIL: no verdict"; exit 1; }
	@grep -q "^test-enable-repair-fault: PASS" $(BUILD)/test-enable-repair-fault/run.log

# Fault case of C0's SLVT share step (flow/vt_recover.tcl) on its global route stage's database: it must pass there as
# it is, and stop once cells are swapped to SLVT over 25% with no slack that allows a swap back (make
# c0-vt-recover-fault)
C0_VT_SETTING = $(shell sed -n 's/^export $(1) *?*= *//p' flow/c0.mk)
C0_VT_SETTING_TME_SLVT_TARGET_PCT := $(call C0_VT_SETTING,TME_SLVT_TARGET_PCT)
C0_VT_SETTING_TME_VT_RECOVER_SLACK := $(call C0_VT_SETTING,TME_VT_RECOVER_SLACK)
C0_VT_SETTING_TME_VT_RECOVER_BATCH := $(call C0_VT_SETTING,TME_VT_RECOVER_BATCH)
C0_VT_SETTING_SETUP_SLACK_MARGIN := $(call C0_VT_SETTING,SETUP_SLACK_MARGIN)
.PHONY: vt-recover-fault
vt-recover-fault:
	@mkdir -p $(BUILD)/vt-recover-fault
	TME_CORNER=slow LAYOUT_ODB=$(RESULTS)/5_1_grt.odb SDC=$(SDC_FUNC) TME_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	  TME_SLVT_TARGET_PCT=$(C0_VT_SETTING_TME_SLVT_TARGET_PCT) TME_VT_RECOVER_SLACK=$(C0_VT_SETTING_TME_VT_RECOVER_SLACK) \
	  TME_VT_RECOVER_BATCH=$(C0_VT_SETTING_TME_VT_RECOVER_BATCH) SETUP_SLACK_MARGIN=$(C0_VT_SETTING_SETUP_SLACK_MARGIN) \
	  $(LAYPNR) -exit -no_init -threads 4 tests/vt_recover_fault.tcl > $(BUILD)/vt-recover-fault/run.log 2>&1 || true
	@grep -h "^vt-recover-fault:" $(BUILD)/vt-recover-fault/run.log || { echo "vt-recover-fault: FAIL: no verdict"; exit 1; }
	@grep -q "^vt-recover-fault: PASS" $(BUILD)/vt-recover-fault/run.log

# Final stage: database, DEF, netlist, parasitics, GDS
FINAL_DEF := $(BUILD)/final.def
FINAL_GDS := $(BUILD)/final.gds
$(STAMPS)/final.hash: FORCE | $(ROUTED)
	$(call stamp,$(ROUTED) flow/config.mk $(FLOW_EXTRA) flow/final_report.tcl,)

$(FINAL_DEF): $(STAMPS)/final.hash
	@echo "final: from $(ROUTED)"
	rm -f $(RESULTS)/6_*
	$(ORFS) do-final
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(RESULTS)/6_final.def $@

final: $(FINAL_DEF)

# The routed netlist of the final database proved equal to the RTL, in a folder of its own (the same check as
# `make equiv`, which CI runs on the placed netlist); the fault case inverts a register input in the routed netlist
EQUIV_ROUTED_DIR ?= $(BUILD)/equiv-routed
.PHONY: equiv-routed equiv-routed-fault
equiv-routed: $(FINAL_DEF)
	$(MAKE) --no-print-directory equiv EQUIV_LAYOUT=$(RESULTS)/6_final.odb EQUIV_DIR=$(EQUIV_ROUTED_DIR)

equiv-routed-fault: $(FINAL_DEF)
	$(MAKE) --no-print-directory equiv-fault EQUIV_LAYOUT=$(RESULTS)/6_final.odb EQUIV_DIR=$(EQUIV_ROUTED_DIR)

# Hand-off views: GDS, abstract, Liberty and parasitics for each corner, netlist, constraints for each mode
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_SDC := $(VIEWS)/tme_func_no_drivers.sdc
HANDOFF = LAYOUT_ODB=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) $(LAYPNR) -exit -no_init -threads $(TOOL_THREADS) flow/handoff.tcl
$(STAMPS)/views.hash: FORCE | $(FINAL_DEF)
	$(call stamp,$(FINAL_DEF) flow/handoff.tcl flow/liberty.tcl $(SDC_FUNC) $(SDC_SHIFT),)

$(VIEWS)/tme.lef: $(STAMPS)/views.hash
	@mkdir -p $(VIEWS)
	@echo "views: from $(RESULTS)/6_final.odb"
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(VIEW_SDC)
	for corner in $(VIEW_CORNERS); do \
	  echo "views: $$corner"; \
	  TME_CORNER=$$corner SDC=$(VIEW_SDC) $(HANDOFF) > $(VIEWS)/$$corner.log 2>&1 || { tail -20 $(VIEWS)/$$corner.log; exit 1; }; \
	done
	TME_MODE=func SDC=$(SDC_FUNC) $(HANDOFF) > $(VIEWS)/func.log 2>&1 || { tail -20 $(VIEWS)/func.log; exit 1; }
	TME_MODE=shift SDC=$(SDC_SHIFT) $(HANDOFF) > $(VIEWS)/shift.log 2>&1 || { tail -20 $(VIEWS)/shift.log; exit 1; }
	@if grep -l 'signoff\|^source' $(VIEWS)/tme_func.sdc $(VIEWS)/tme_shift.sdc; then echo "views: a mode's constraints do not stand alone"; exit 1; fi
	cp $(FINAL_GDS) $(VIEWS)/tme.gds
	@ls $(VIEWS)

views: $(VIEWS)/tme.lef

# The project's own measurements of the routed layout
MEASURE = LAYOUT_DEF=$(FINAL_DEF) $(OPENROAD) -exit -no_init -threads $(TOOL_THREADS)
measure: $(VIEWS)/tme.lef
	@status=0; \
	$(MEASURE) flow/utilization.tcl > $(BUILD)/utilization.log 2>&1 || status=1; \
	$(MEASURE) flow/vt_share.tcl > $(BUILD)/vt_share.log 2>&1 || status=1; \
	for corner in $(VIEW_CORNERS); do \
	  TME_CORNER=$$corner SPEF=$(VIEWS)/tme_$$corner.spef SDC=$(SDC_FUNC) $(MEASURE) flow/clock_report.tcl > $(BUILD)/clock_$$corner.log 2>&1 || status=1; \
	  TME_CORNER=$$corner SPEF=$(VIEWS)/tme_$$corner.spef SDC=$(SDC_FUNC) $(MEASURE) flow/slack_report.tcl > $(BUILD)/slack_$$corner.log 2>&1 || status=1; \
	done; \
	TME_PERIOD_PS=1000 SPEF=$(VIEWS)/tme_slow.spef SDC=$(SDC_FUNC) $(MEASURE) flow/slack_report.tcl > $(BUILD)/slack_slow_1000.log 2>&1 || status=1; \
	LAYOUT_DEF=$(PLACED_DEF) FLOW_CONFIG=$(FLOW_CONFIG) $(OPENROAD) -exit -no_init -threads $(TOOL_THREADS) flow/conformance.tcl > $(BUILD)/conformance.log 2>&1 || status=1; \
	grep -h "^PASS\|^FAIL\|^corner\|^insertion\|^setup\|^hold\|^endpoints\|^cells\|^standard" $(BUILD)/utilization.log $(BUILD)/vt_share.log \
	  $(BUILD)/clock_*.log $(BUILD)/slack_*.log $(BUILD)/conformance.log | grep -v "^PASS: chain\|^PASS: u_" | tee $(BUILD)/measure.rpt; \
	exit $$status

# Instances, area and power of the final layout by class; the power table of sign-off's A0 run is read when it is there
BREAKDOWN_DEF ?= $(FINAL_DEF)
BREAKDOWN_POWER ?= $(wildcard $(SIGNOFF_OUT)/power/instances.tsv)
BREAKDOWN = python3 scripts/layout_breakdown.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef
.PHONY: breakdown breakdown-tiny breakdown-fault
breakdown: $(BREAKDOWN_DEF)
	@mkdir -p $(BUILD)
	@$(BREAKDOWN) $(BREAKDOWN_DEF) $(if $(BREAKDOWN_POWER),--power $(BREAKDOWN_POWER)) > $(BUILD)/breakdown.txt || { cat $(BUILD)/breakdown.txt; exit 1; }
	@cat $(BUILD)/breakdown.txt

# The breakdown of a small layout with one cell of each class, against its expected output
breakdown-tiny:
	@mkdir -p $(BUILD)/breakdown-test
	@$(BREAKDOWN) tests/cases/breakdown_tiny.def --power tests/cases/breakdown_tiny.tsv > $(BUILD)/breakdown-test/tiny.txt || \
	  { cat $(BUILD)/breakdown-test/tiny.txt; echo "breakdown-tiny: FAIL: the script failed on a good layout"; exit 1; }
	@grep -v '^lef: ' $(BUILD)/breakdown-test/tiny.txt | diff tests/cases/breakdown_tiny.expected - || \
	  { echo "breakdown-tiny: FAIL: the output differs from tests/cases/breakdown_tiny.expected"; exit 1; }
	@echo "breakdown-tiny: PASS: the output equals tests/cases/breakdown_tiny.expected"

# The breakdown must fail on each bad input with the FAIL line that names the fault
breakdown-fault:
	@mkdir -p $(BUILD)/breakdown-test
	@log=$(BUILD)/breakdown-test/fault.log; \
	check() { \
	  if $(BREAKDOWN) $$1 > $$log 2>&1; then echo "breakdown-fault: FAIL: a bad input passed: $$1"; exit 1; fi; \
	  grep -m1 "^FAIL: layout breakdown: .*$$2" $$log | sed 's/^/breakdown-fault: failed as expected: /' | grep . || \
	    { cat $$log; echo "breakdown-fault: FAIL: no FAIL line with '$$2' for $$1"; exit 1; }; \
	}; \
	check "tests/cases/no_such.def" "No such file"; \
	check "tests/cases/breakdown_unknown_master.def" "unknown cell master BUFx7_ASAP7_75t_R"; \
	check "tests/cases/breakdown_unparsed_component.def" "unparsed line in COMPONENTS"; \
	check "tests/cases/breakdown_unparsed_net.def" "unparsed line in NETS"; \
	check "tests/cases/breakdown_no_nets.def" "no NETS section"; \
	check "tests/cases/breakdown_tiny.def --power tests/cases/breakdown_power_extra.tsv" "instances not in the DEF"; \
	check "tests/cases/breakdown_tiny.def --power tests/cases/breakdown_power_missing.tsv" "missing, first hold3"; \
	echo "breakdown-fault: PASS: each bad input failed"

# Timing at the SRAM inputs and clock pins of a stage database at every corner, on placement estimates; with
# SRAM_TIMING_SPEF_DIR (the routed database's views folder) on the parasitics tme_CORNER.spef found there
SRAM_TIMING_ODB ?= $(RESULTS)/4_cts.odb
SRAM_TIMING_SPEF_DIR ?=
sram-timing:
	@status=0; for corner in slow typical fast; do \
	  TME_CORNER=$$corner LAYOUT_ODB=$(SRAM_TIMING_ODB) SDC=$(SDC_FUNC) FLOW_HOME=$(FLOW_HOME) \
	    $(if $(SRAM_TIMING_SPEF_DIR),SPEF=$(SRAM_TIMING_SPEF_DIR)/tme_$$corner.spef) \
	    $(LAYPNR) -exit -no_init -threads 4 flow/sram_timing.tcl > $(BUILD)/sram_timing_$$corner.log 2>&1 || status=1; \
	  sed -n '/^sram clock/,$$p' $(BUILD)/sram_timing_$$corner.log; grep -h "^FAIL" $(BUILD)/sram_timing_$$corner.log; \
	done; exit $$status

# The shortest period at which the routed layout meets setup at SS, on sign-off's SS parasitics where that run is
# there, else on the hand-off SPEF (flow/shortest_period.tcl)
SHORTEST_SPEF ?= $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/SS.spef) $(VIEWS)/tme_slow.spef)
DESIGN_PERIOD_PS ?= $(shell sed -n 's/^set period \([0-9.]*\)$$/\1/p' $(SDC_FUNC))
.PHONY: shortest-period
shortest-period: $(VIEWS)/tme.lef
	LAYOUT_DEF=$(FINAL_DEF) SPEF=$(SHORTEST_SPEF) SDC=$(SDC_FUNC) TME_PERIOD_PS=$(DESIGN_PERIOD_PS) \
	  $(OPENROAD) -exit -no_init -threads $(TOOL_THREADS) flow/shortest_period.tcl > $(BUILD)/shortest_period.log 2>&1 || \
	  { grep -h "^FAIL" $(BUILD)/shortest_period.log; tail -5 $(BUILD)/shortest_period.log; exit 1; }
	@grep -h "^period\|^shortest" $(BUILD)/shortest_period.log | tee $(BUILD)/shortest_period.rpt

# Each measurement must fail on a bad layout
test-checks:
	@for script in utilization vt_share conformance clock_report slack_report sram_timing path_classes; do \
	  if LAYOUT_DEF=tests/cases/tiny.def SDC=tests/cases/tiny.sdc FLOW_CONFIG=flow/config.mk PARASITICS=placement \
	     $(OPENROAD) -exit -no_init flow/$$script.tcl > $(BUILD)/test_$$script.log 2>&1; then \
	    echo "test-checks: $$script passed a bad layout"; exit 1; \
	  fi; \
	  grep -m1 "^FAIL" $(BUILD)/test_$$script.log | sed "s/^/test-checks: $$script: /"; \
	done
	@if LAYOUT_DEF=tests/cases/tiny.def SDC=tests/cases/tiny.sdc SPEF=placement TME_PERIOD_PS=909 \
	   $(OPENROAD) -exit -no_init flow/shortest_period.tcl > $(BUILD)/test_shortest_period.log 2>&1; then \
	  echo "test-checks: shortest_period passed constraints that do not read TME_PERIOD_PS"; exit 1; \
	fi
	@grep -m1 "^FAIL: the constraints gave" $(BUILD)/test_shortest_period.log | sed "s/^/test-checks: shortest_period: /" | grep . || \
	  { echo "test-checks: shortest_period failed for another reason"; tail -3 $(BUILD)/test_shortest_period.log; exit 1; }

# Sign-off of the routed layouts
SIGNOFF_OUT ?= build/signoff
SIGNOFF_B0_OUT ?= build/signoff-b0
B0_BUILD ?= build/b0
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# The whole sign-off run of the revision that this build folder holds (A0 unless SIGNOFF_CONFIG says otherwise)
.PHONY: signoff-run
signoff-run: $(VIEWS)/tme.lef
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) -D build=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# The whole sign-off run of A0
signoff-a0: signoff-run

# A0: the whole sign-off and the project's own checks: the routed netlist's proof and what sign-off does not measure
signoff-all:
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# The whole sign-off run of B0, on the ECO rounds from the routed A0 layout and A0's sign-off parasitics
signoff-b0: $(B0_BUILD)/final.def
	signoff run signoff/tme_b0.toml -j 8 -D a0=$(BUILD) -D b0=$(B0_BUILD) --out $(SIGNOFF_B0_OUT) $(SIGNOFF_FLAGS)

# B0: the ECO rounds, their count and proof, the whole sign-off and the project's own checks
signoff-all-b0:
	@status=0; \
	$(MAKE) --no-print-directory b0 A0_BUILD=$(BUILD) A0_SIGNOFF=$(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-count eco-equiv A0_BUILD=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory signoff-b0 || status=1; \
	$(MAKE) --no-print-directory b0-measure A0_BUILD=$(BUILD) || status=1; \
	python3 scripts/ir_report.py $(SIGNOFF_B0_OUT) || status=1; \
	exit $$status

# A step of the release run with its start and end (UTC) and exit status: $(call timed,NAME,COMMAND)
define timed
echo "step $(1): start $$(date -u '+%F %T')"; if $(2); then echo "step $(1): end $$(date -u '+%F %T') exit 0"; else echo "step $(1): end $$(date -u '+%F %T') exit 1"; exit 1; fi
endef

# The checks of this build folder's revision after its sign-off: the routed netlist's proof and what sign-off does not measure
.PHONY: checks signoff-chain signoff-c0-chain
checks:
	@status=0; \
	$(MAKE) --no-print-directory equiv-routed || status=1; \
	$(MAKE) --no-print-directory measure || status=1; \
	$(MAKE) --no-print-directory scan-test || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	python3 scripts/ir_report.py $(SIGNOFF_OUT) || status=1; \
	exit $$status

# The A0 and B0 chain: A0 from the RTL to its views and its sign-off; then B0's rounds, which start from A0's
# sign-off parasitics, B0's sign-off and checks, with A0's own checks beside them; then the views of both read back
signoff-chain:
	@status=0; \
	( $(call timed,a0-build,$(MAKE) --no-print-directory views) ) || status=1; \
	( $(call timed,a0-signoff,$(MAKE) --no-print-directory signoff-run) ) || status=1; \
	( $(call timed,a0-checks,$(MAKE) --no-print-directory checks > $(BUILD)/a0-checks.log 2>&1) ) & a0checks=$$!; \
	( $(call timed,b0,$(MAKE) --no-print-directory signoff-all-b0) ) || status=1; \
	wait $$a0checks || status=1; \
	cat $(BUILD)/a0-checks.log; \
	( $(call timed,views-check,$(MAKE) --no-print-directory views-check A0_BUILD=$(BUILD)) ) || status=1; \
	exit $$status

# C0 from the RTL to its views, its sign-off, its checks and its views read back, at C0's thread count
signoff-c0-chain:
	@status=0; \
	( $(call timed,c0-build,$(MAKE) --no-print-directory c0-views) ) || status=1; \
	( $(call timed,c0-signoff,$(MAKE) --no-print-directory signoff-c0) ) || status=1; \
	( $(call timed,c0-checks,$(MAKE) --no-print-directory c0-checks) ) || status=1; \
	( $(call timed,c0-views-check,$(MAKE) --no-print-directory views-check-c0) ) || status=1; \
	exit $$status

# All three revisions from the RTL to GDS, their sign-offs, the project's checks and the views: the A0 and B0 chain
# (8 threads), then C0 (C0_THREADS), each with its log in the build folder, printed when both have ended. The two
# chains run one after the other: a whole sign-off run holds up to about 28 GB here (its own process and one timer a
# mode and corner), and two side by side exceeded the machine's 47 GB, which stopped one of them (runs/mend-1.rst)
signoff:
	@mkdir -p $(BUILD); status=0; \
	$(MAKE) --no-print-directory signoff-chain > $(BUILD)/signoff-chain.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory signoff-c0-chain > $(BUILD)/signoff-c0-chain.log 2>&1 || status=1; \
	cat $(BUILD)/signoff-chain.log $(BUILD)/signoff-c0-chain.log; \
	grep -h "^step \|SIGNOFF" $(BUILD)/signoff-chain.log $(BUILD)/signoff-c0-chain.log; \
	exit $$status

# Early sign-off on the placed layout: constraints, exceptions and taps
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(TOOL_THREADS) --early $(PLACED_DEF) --out $(EARLY_OUT)

# Supply feed points at the bump sites, for [power] in the sign-off configuration
bumps: $(PLACED_DEF)
	LAYOUT_DEF=$(PLACED_DEF) $(OPENROAD) -exit -no_init -threads $(TOOL_THREADS) flow/bumps.tcl | grep '^sources'

# Pictures of the placed layout (PICTURE_DEF: another DEF of the build, such as the final one, into PICTURE_DIR;
# PICTURE_RESOLUTION: microns per pixel, 0.25 when empty)
PICTURE_DEF ?= $(PLACED_DEF)
PICTURE_DIR ?= $(BUILD)/pictures
PICTURE_RESOLUTION ?=
picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PICTURE_DEF) PICTURE_DIR=$(PICTURE_DIR) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(OPENROAD) -exit -no_init -threads $(TOOL_THREADS) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
	@ls $(PICTURE_DIR)/*.png

# Placed timing: slack per group, slack at 1000 ps, endpoints under the margin, utilization
report: $(PLACED_DEF)
	LAYOUT_DEF=$(PLACED_DEF) SDC=$(SDC_FUNC) $(OPENROAD) -exit -no_init -threads $(TOOL_THREADS) flow/placed_timing.tcl > $(BUILD)/placed_timing.log 2>&1
	TME_PERIOD_PS=1000 LAYOUT_DEF=$(PLACED_DEF) SDC=$(SDC_FUNC) $(OPENROAD) -exit -no_init -threads $(TOOL_THREADS) flow/placed_timing.tcl > $(BUILD)/placed_timing_1000.log 2>&1
	@grep -h "^period\|^worst\|^endpoints\|^standard" $(BUILD)/placed_timing.log | tee $(BUILD)/placed_timing.rpt
	@grep -h "^period\|^worst slack all\|^endpoints" $(BUILD)/placed_timing_1000.log | tee -a $(BUILD)/placed_timing.rpt

clean-flow:
	rm -rf $(BUILD)/orfs $(STAMPS) $(FLOORPLAN_DEF) $(PLACED_DEF)

FORCE:

# Cell count by unit: a synthesis for counting only that keeps every module with its ports, each module
# counted without its children, and the total of the flat synthesis that the layout uses
cell-count: $(RTL_LIST) $(NETLIST)
	@mkdir -p $(BUILD)/count
	SYNTH_BY_UNIT=1 SYNTH_NETLIST=$(BUILD)/count/tme.v SYNTH_RTL_LIST=$(RTL_LIST) SYNTH_SDC=$(SDC_FUNC) N_SEARCH=$(N_SEARCH) \
	  $(SYNTH_CMD) > $(BUILD)/count/synth.log 2>&1 || { tail -20 $(BUILD)/count/synth.log; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)" $(BUILD)/count/synth.log
	python3 scripts/cell_count.py $(BUILD)/count/tme.v tme $(NETLIST) > $(BUILD)/count/cell_count.rst
	cp $(BUILD)/count/cell_count.rst doc/cell_count.rst

# Floorplan and scan conformance of the placed layout
conformance: $(PLACED_DEF)
	LAYOUT_DEF=$(PLACED_DEF) FLOW_CONFIG=$(FLOW_CONFIG) $(OPENROAD) -exit -no_init -threads $(TOOL_THREADS) flow/conformance.tcl > $(BUILD)/conformance.log 2>&1 || { grep "^FAIL" $(BUILD)/conformance.log; exit 1; }
	@grep -c "^PASS" $(BUILD)/conformance.log | sed 's/^/conformance: checks passed: /'

# Continuous integration: the bench with coverage and mutants, then the flow through placement with its checks
CI_OUT ?= build/signoff-ci
ci: ci-function ci-layout

ci-function:
	signoff run signoff/tme_a0.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_OUT)
	$(MAKE) --no-print-directory reset-sim-rtl reset-sim-fault-rtl

ci-layout: place early conformance test-checks equiv eco-count-fault breakdown-tiny breakdown-fault hold-margin-fault

# Scan chain shift test of the layout netlist
include tests/scan.mk

# Four-state reset simulation of the RTL and of the final netlist
include tools/reset_sim.mk
# Revision B0: timing ECO rounds on the routed A0 layout, its count, views and measurements
include eco/eco.mk
# Equivalence of each B0 round to A0
include tools/equiv_b0.mk

# Hold slack of the flow's two hold repairs against sign-off's, endpoint by endpoint and by endpoint class: the database
# after the clock tree on placement estimates, and the database after the global route stage on global route estimates
# (routed again as that stage routes), each in both modes, against sign-off's sta.tsv of every mode and corner.
# The functional mode takes the tree stage's constraints without the hold uncertainties that flow/hold_margins.tcl puts
# on clock pins, so that the flow's slack is measured against the same requirement as sign-off's
HOLD_MARGIN_DIR ?= $(BUILD)/hold-margin
HOLD_MARGIN_RUN ?= $(RESULTS) against $(SIGNOFF_OUT)
HOLD_VTS ?=
HOLD_COMPARE = FLOW_HOME=$(FLOW_HOME) TME_ROOT=$(CURDIR) HOLD_VTS="$(HOLD_VTS)" $(LAYPNR) -exit -no_init -threads 4 flow/hold_compare.tcl
.PHONY: hold-margin hold-margin-fault
hold-margin:
	@mkdir -p $(HOLD_MARGIN_DIR)
	@test -f $(RESULTS)/4_cts.sdc || { echo "hold-margin: FAIL: no $(RESULTS)/4_cts.sdc"; exit 1; }
	@grep -v '^set_clock_uncertainty -hold .*get_pins' $(RESULTS)/4_cts.sdc > $(HOLD_MARGIN_DIR)/func.sdc
	@for view in cts grt; do \
	  if [ $$view = cts ]; then odb=$(RESULTS)/4_cts.odb; parasitics=placement; \
	  else odb=$(RESULTS)/5_1_grt.odb; parasitics=global_routing; fi; \
	  for mode in func shift; do \
	    if [ $$mode = func ]; then sdc=$(HOLD_MARGIN_DIR)/func.sdc; else sdc=$(SDC_SHIFT); fi; \
	    echo "hold-margin: $$view $$mode"; \
	    HOLD_ODB=$$odb HOLD_SDC=$$sdc HOLD_PARASITICS=$$parasitics HOLD_OUT=$(HOLD_MARGIN_DIR)/$${view}_$$mode.tsv \
	      $(HOLD_COMPARE) > $(HOLD_MARGIN_DIR)/$${view}_$$mode.log 2>&1 \
	      || { tail -20 $(HOLD_MARGIN_DIR)/$${view}_$$mode.log; exit 1; }; \
	  done; \
	done
	python3 scripts/hold_margin.py $(SIGNOFF_OUT) $(HOLD_MARGIN_DIR) --run "$(HOLD_MARGIN_RUN)" > $(HOLD_MARGIN_DIR)/hold_margin.txt
	@grep -v "^   " $(HOLD_MARGIN_DIR)/hold_margin.txt | grep "^==\|^SI\|^D from\|^SRAM\|^output\|^clock"

# Fault case: a sign-off folder without the SS corner of the shift mode must stop the comparison
hold-margin-fault:
	@mkdir -p $(BUILD)
	@if python3 scripts/hold_margin.py tests/cases/hold_margin/signoff tests/cases/hold_margin/flow > /dev/null 2> $(BUILD)/hold-margin-fault.log; then \
	  echo "hold-margin-fault: FAIL: the comparison passed a sign-off folder with a corner missing"; exit 1; fi
	@grep -q "missing corner" $(BUILD)/hold-margin-fault.log || { echo "hold-margin-fault: FAIL: stopped for another reason"; cat $(BUILD)/hold-margin-fault.log; exit 1; }
	@sed 's/^/hold-margin-fault: PASS: the comparison stopped: /' $(BUILD)/hold-margin-fault.log

# Windows of a sign-off drc run (DRC_DIR, the drc folder of its out folder) by column and row of the die's grid;
# the fault case runs it on a folder without windows
DRC_DIR ?= $(SIGNOFF_OUT)/drc
PYTHON_EXE ?= python3
.PHONY: drc-windows drc-windows-fault
drc-windows:
	@$(PYTHON_EXE) scripts/drc_windows.py $(DRC_DIR)

drc-windows-fault:
	@if $(PYTHON_EXE) scripts/drc_windows.py tests/cases > $(BUILD)/drc-windows-fault.log 2>&1; then \
	  echo "drc-windows-fault: FAIL: a folder without windows passed"; exit 1; fi
	@grep -q "^FAIL: drc windows: no window GDS" $(BUILD)/drc-windows-fault.log || { cat $(BUILD)/drc-windows-fault.log; exit 1; }
	@echo "drc-windows-fault: PASS: $$(cat $(BUILD)/drc-windows-fault.log)"

# Repair buffers by original net and class
include tools/repair_buffers.mk

# Revision C0: the A0 RTL at 1.1 GHz (909 ps), implemented anew in the A0 outline with its own flow settings
# (flow/c0.mk), constraints and sign-off configuration. Every target above runs for C0 as c0-TARGET (c0-synth,
# c0-place, c0-route, c0-final, c0-views, c0-measure, c0-scan-test, c0-reset-sim, c0-equiv-routed, c0-hold-margin,
# c0-sram-timing, c0-report, c0-picture, c0-breakdown, ...) in the C0 build folder, at C0's pinned thread count
C0_BUILD ?= build/c0
SIGNOFF_C0_OUT ?= build/signoff-c0
C0_THREADS ?= 7
C0_VARS = BUILD=$(C0_BUILD) FLOW_CONFIG=flow/c0.mk SDC_FUNC=constraints/tme_c0_func.sdc SDC_SHIFT=constraints/tme_c0_shift.sdc \
  SETUP_UNCERTAINTY_PS=27.3 SIGNOFF_CONFIG=signoff/tme_c0.toml SIGNOFF_OUT=$(SIGNOFF_C0_OUT) SIGNOFF_THREADS=$(C0_THREADS) \
  NUM_CORES=$(C0_THREADS) SYNTH_THREADS=$(C0_THREADS) SCAN_DIR=$(C0_BUILD)/scan RESET_SIM_DIR=$(C0_BUILD)/reset-sim EQUIV_DIR=$(C0_BUILD)/equiv \
  EQUIV_ROUTED_DIR=$(C0_BUILD)/equiv-routed EQUIV_THREADS=$(C0_THREADS) EARLY_OUT=$(C0_BUILD)/signoff-early \
  HOLD_MARGIN_DIR=$(C0_BUILD)/hold-margin EQUIV_VTS="L R SL" HOLD_VTS="L R SL" TOOL_THREADS=$(C0_THREADS)
.PHONY: c0 signoff-c0 signoff-all-c0
c0-%: FORCE
	$(MAKE) --no-print-directory $* $(C0_VARS)

# The routed C0 layout with its final DEF and GDS
c0: c0-final

# The whole sign-off run of C0
signoff-c0:
	$(MAKE) --no-print-directory signoff-run $(C0_VARS)

# C0: the whole sign-off and the project's own checks, as A0's
signoff-all-c0:
	$(MAKE) --no-print-directory signoff-all $(C0_VARS)

# The hand-off views of C0 read back (the logs go to the C0 build folder)
.PHONY: views-check-c0
views-check-c0:
	$(call views_check,$(C0_BUILD)/views,c0,$(C0_BUILD))
