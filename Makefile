# Build of the tme block
include tools/tools.mk

# Settings
N_SEARCH ?= 3
TME_CLOCK_TREE ?= stock
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
STAMPS := $(BUILD)/stamps
RTL_LIST ?= $(BUILD)/rtl_files.txt
SDC_FUNC := constraints/tme_func.sdc
SDC_SHIFT := constraints/tme_shift.sdc
NETLIST := $(BUILD)/synth/tme.v
RESULTS := $(BUILD)/orfs/results/asap7/tme/base
FLOORPLAN_DEF := $(BUILD)/floorplan.def
PLACED_DEF := $(BUILD)/place.def
EARLY_OUT ?= build/signoff-early

# The layout flow, run on its own scripts and hooks
DONT_USE := $(shell sed -n 's/^export TME_DONT_USE *= *//p' flow/config.mk)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        TME_ROOT=$(CURDIR) TME_BUILD=$(BUILD) OPENROAD_EXE=$(LAYPNR) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: grt-check-fault signoff-a0 signoff-b0 signoff-all-b0 signoff-all ci ci-function ci-layout conformance cell-count all synth floorplan place cts route final views measure test-checks signoff early picture report rtl-list design-json bumps clean-flow FORCE
all: place

# Inputs of each stage, hashed by content: a stage runs again only when its hash changes
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# RTL file list, from rtl/ unless RTL_LIST is given
$(BUILD)/rtl_files.txt: FORCE
	@mkdir -p $(@D)
	@ls rtl/*.v | sort > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
rtl-list: $(BUILD)/rtl_files.txt

# Sign-off's design description takes the same files
design-json:
	python3 -c 'import glob, json; d = json.load(open("design.json")); d["files"] = sorted(glob.glob("rtl/*.v")); open("design.json", "w").write(json.dumps(d, indent=2) + "\n")'

# Synthesis
$(STAMPS)/synth.hash: $(RTL_LIST) FORCE
	$(call stamp,$(RTL_LIST) $$(cat $(RTL_LIST)) tools/synth.tcl tools/tools.mk $(SDC_FUNC),N_SEARCH=$(N_SEARCH))

$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(@D)
	@echo "synth: N_SEARCH=$(N_SEARCH), sources from $(RTL_LIST)"
	SYNTH_NETLIST=$@ SYNTH_RTL_LIST=$(RTL_LIST) SYNTH_SDC=$(SDC_FUNC) N_SEARCH=$(N_SEARCH) \
	  $(SYNTH_CMD) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)" $(BUILD)/synth/synth.log

synth: $(NETLIST)

# Floorplan: outline, SRAMs, pins, scan flops, taps and power grid
$(STAMPS)/floorplan.hash: FORCE | $(NETLIST)
	$(call stamp,$(NETLIST) flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_straps.tcl $(SDC_FUNC),)

$(FLOORPLAN_DEF): $(STAMPS)/floorplan.hash
	@echo "floorplan: from $(NETLIST)"
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	$(ORFS) do-yosys do-1_synth do-floorplan
	LAYOUT_ODB=$(RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(LAYPNR) -exit -no_init -threads 8 flow/write_def.tcl > $(BUILD)/write_floorplan_def.log 2>&1

floorplan: $(FLOORPLAN_DEF)

# Placement: global placement, scan stitching, repair and detailed placement
$(STAMPS)/place.hash: FORCE | $(FLOORPLAN_DEF)
	$(call stamp,$(RESULTS)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/repair.tcl $(SDC_FUNC),$(if $(TME_PLACE_DENSITY),TME_PLACE_DENSITY=$(TME_PLACE_DENSITY))$(if $(TME_GPL_NET_WEIGHT_MAX), TME_GPL_NET_WEIGHT_MAX=$(TME_GPL_NET_WEIGHT_MAX)))

$(PLACED_DEF): $(STAMPS)/place.hash
	@echo "place: from $(RESULTS)/2_floorplan.odb"
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	LAYOUT_ODB=$(RESULTS)/3_place.odb LAYOUT_DEF=$@ $(LAYPNR) -exit -no_init -threads 8 flow/write_def.tcl > $(BUILD)/write_place_def.log 2>&1

place: $(PLACED_DEF)

# Clock tree: trunk and taps, leaf trees, SRAM clocks, timing repair
CTS_DEF := $(BUILD)/cts.def
$(STAMPS)/cts.hash: FORCE | $(PLACED_DEF)
	$(call stamp,$(RESULTS)/3_place.odb flow/config.mk flow/clock_trunk.tcl flow/post_cts.tcl $(SDC_FUNC),TME_CLOCK_TREE=$(TME_CLOCK_TREE))

$(CTS_DEF): $(STAMPS)/cts.hash
	@echo "cts: from $(RESULTS)/3_place.odb"
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-cts
	LAYOUT_ODB=$(RESULTS)/4_cts.odb LAYOUT_DEF=$@ $(LAYPNR) -exit -no_init -threads 8 flow/write_def.tcl > $(BUILD)/write_cts_def.log 2>&1

cts: $(CTS_DEF)

# Routing: global route with repair, detailed route, fill cells
ROUTED := $(RESULTS)/5_route.odb
$(STAMPS)/route.hash: FORCE | $(CTS_DEF)
	$(call stamp,$(RESULTS)/4_cts.odb flow/config.mk flow/grt_layers.tcl flow/grt_check.tcl,)

$(ROUTED): $(STAMPS)/route.hash
	@echo "route: from $(RESULTS)/4_cts.odb"
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-route

route: $(ROUTED)

# Fault case of the check after global routing: with half of each layer held back it must stop
grt-check-fault:
	@mkdir -p $(BUILD)/grt-check-fault
	LAYOUT_ODB=$(RESULTS)/5_1_grt.odb TME_ROOT=$(CURDIR) REPORTS_DIR=$(BUILD)/grt-check-fault RESULTS_DIR=$(BUILD)/grt-check-fault \
	  $(LAYPNR) -exit -no_init -threads 8 tests/grt_check_fault.tcl > $(BUILD)/grt-check-fault/run.log 2>&1 || true
	@grep -h "^grt-check-fault:" $(BUILD)/grt-check-fault/run.log || { echo "grt-check-fault: FAIL: no verdict"; exit 1; }
	@grep -q "^grt-check-fault: PASS" $(BUILD)/grt-check-fault/run.log

# Final stage: database, DEF, netlist, parasitics, GDS
FINAL_DEF := $(BUILD)/final.def
FINAL_GDS := $(BUILD)/final.gds
$(STAMPS)/final.hash: FORCE | $(ROUTED)
	$(call stamp,$(ROUTED) flow/config.mk flow/final_report.tcl,)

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
HANDOFF = LAYOUT_ODB=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) $(LAYPNR) -exit -no_init -threads 8 flow/handoff.tcl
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
MEASURE = LAYOUT_DEF=$(FINAL_DEF) $(OPENROAD) -exit -no_init -threads 8
measure: $(VIEWS)/tme.lef
	@status=0; \
	$(MEASURE) flow/utilization.tcl > $(BUILD)/utilization.log 2>&1 || status=1; \
	$(MEASURE) flow/vt_share.tcl > $(BUILD)/vt_share.log 2>&1 || status=1; \
	for corner in $(VIEW_CORNERS); do \
	  TME_CORNER=$$corner SPEF=$(VIEWS)/tme_$$corner.spef SDC=$(SDC_FUNC) $(MEASURE) flow/clock_report.tcl > $(BUILD)/clock_$$corner.log 2>&1 || status=1; \
	  TME_CORNER=$$corner SPEF=$(VIEWS)/tme_$$corner.spef SDC=$(SDC_FUNC) $(MEASURE) flow/slack_report.tcl > $(BUILD)/slack_$$corner.log 2>&1 || status=1; \
	done; \
	TME_PERIOD_PS=1000 SPEF=$(VIEWS)/tme_slow.spef SDC=$(SDC_FUNC) $(MEASURE) flow/slack_report.tcl > $(BUILD)/slack_slow_1000.log 2>&1 || status=1; \
	LAYOUT_DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk $(OPENROAD) -exit -no_init -threads 8 flow/conformance.tcl > $(BUILD)/conformance.log 2>&1 || status=1; \
	grep -h "^PASS\|^FAIL\|^corner\|^insertion\|^setup\|^hold\|^endpoints\|^cells\|^standard" $(BUILD)/utilization.log $(BUILD)/vt_share.log \
	  $(BUILD)/clock_*.log $(BUILD)/slack_*.log $(BUILD)/conformance.log | grep -v "^PASS: chain\|^PASS: u_" | tee $(BUILD)/measure.rpt; \
	exit $$status

# Each measurement must fail on a bad layout
test-checks:
	@for script in utilization vt_share conformance clock_report slack_report; do \
	  if LAYOUT_DEF=tests/cases/tiny.def SDC=tests/cases/tiny.sdc FLOW_CONFIG=flow/config.mk \
	     $(OPENROAD) -exit -no_init flow/$$script.tcl > $(BUILD)/test_$$script.log 2>&1; then \
	    echo "test-checks: $$script passed a bad layout"; exit 1; \
	  fi; \
	  grep -m1 "^FAIL" $(BUILD)/test_$$script.log | sed "s/^/test-checks: $$script: /"; \
	done

# Sign-off of the routed layouts
SIGNOFF_OUT ?= build/signoff
SIGNOFF_B0_OUT ?= build/signoff-b0
B0_BUILD ?= build/b0
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# The whole sign-off run of A0
signoff-a0: $(VIEWS)/tme.lef
	signoff run signoff/tme_a0.toml -j 8 -D build=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# A0: the whole sign-off and the project's own checks: the routed netlist's proof and what sign-off does not measure
signoff-all:
	@status=0; \
	$(MAKE) --no-print-directory signoff-a0 || status=1; \
	$(MAKE) --no-print-directory equiv-routed || status=1; \
	$(MAKE) --no-print-directory measure || status=1; \
	$(MAKE) --no-print-directory scan-test || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	python3 scripts/ir_report.py $(SIGNOFF_OUT) || status=1; \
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

# Both revisions from the RTL to GDS, both sign-offs, the project's checks and the views of both
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-all || status=1; \
	$(MAKE) --no-print-directory signoff-all-b0 || status=1; \
	$(MAKE) --no-print-directory views-check A0_BUILD=$(BUILD) || status=1; \
	exit $$status

# Early sign-off on the placed layout: constraints, exceptions and taps
early: $(PLACED_DEF)
	signoff run signoff/tme_a0.toml -j 8 --early $(PLACED_DEF) --out $(EARLY_OUT)

# Supply feed points at the bump sites, for [power] in the sign-off configuration
bumps: $(PLACED_DEF)
	LAYOUT_DEF=$(PLACED_DEF) $(OPENROAD) -exit -no_init -threads 8 flow/bumps.tcl | grep '^sources'

# Pictures of the placed layout
picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) PICTURE_DIR=$(BUILD)/pictures \
	  $(OPENROAD) -exit -no_init -threads 8 flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
	@ls $(BUILD)/pictures/*.png

# Placed timing: slack per group, slack at 1000 ps, endpoints under the margin, utilization
report: $(PLACED_DEF)
	LAYOUT_DEF=$(PLACED_DEF) SDC=$(SDC_FUNC) $(OPENROAD) -exit -no_init -threads 8 flow/placed_timing.tcl > $(BUILD)/placed_timing.log 2>&1
	TME_PERIOD_PS=1000 LAYOUT_DEF=$(PLACED_DEF) SDC=$(SDC_FUNC) $(OPENROAD) -exit -no_init -threads 8 flow/placed_timing.tcl > $(BUILD)/placed_timing_1000.log 2>&1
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
	LAYOUT_DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk $(OPENROAD) -exit -no_init -threads 8 flow/conformance.tcl > $(BUILD)/conformance.log 2>&1 || { grep "^FAIL" $(BUILD)/conformance.log; exit 1; }
	@grep -c "^PASS" $(BUILD)/conformance.log | sed 's/^/conformance: checks passed: /'

# Continuous integration: the bench with coverage and mutants, then the flow through placement with its checks
CI_OUT ?= build/signoff-ci
ci: ci-function ci-layout

ci-function:
	signoff run signoff/tme_a0.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_OUT)
	$(MAKE) --no-print-directory reset-sim-rtl reset-sim-fault-rtl

ci-layout: place early conformance test-checks equiv eco-count-fault

# Scan chain shift test of the layout netlist
include tests/scan.mk

# Four-state reset simulation of the RTL and of the final netlist
include tools/reset_sim.mk
# Revision B0: timing ECO rounds on the routed A0 layout, its count, views and measurements
include eco/eco.mk
# Equivalence of each B0 round to A0
include tools/equiv_b0.mk
# Repair buffers by original net and class
include tools/repair_buffers.mk
