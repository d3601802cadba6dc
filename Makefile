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

.PHONY: hold-count grt-check-fault signoff-a0 signoff-b0 signoff-all-b0 signoff-all ci ci-function ci-layout conformance cell-count sram-timing all synth floorplan place cts route final views measure test-checks signoff early picture report rtl-list design-json bumps clean-flow FORCE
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
	$(call stamp,$(RESULTS)/3_place.odb flow/config.mk flow/clock_trunk.tcl flow/post_cts.tcl flow/hold_margins.tcl flow/sram_clock_early.tcl flow/scan_order.tcl flow/hold_cells.tcl $(SDC_FUNC),TME_CLOCK_TREE=$(TME_CLOCK_TREE) TME_HOLD_MARGINS=$(TME_HOLD_MARGINS) TME_SRAM_CLOCK_EARLY=$(TME_SRAM_CLOCK_EARLY) TME_SCAN_ORDER=$(TME_SCAN_ORDER) TME_HOLD_CELLS=$(TME_HOLD_CELLS))

$(CTS_DEF): $(STAMPS)/cts.hash
	@echo "cts: from $(RESULTS)/3_place.odb"
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-cts
	LAYOUT_ODB=$(RESULTS)/4_cts.odb LAYOUT_DEF=$@ $(LAYPNR) -exit -no_init -threads 8 flow/write_def.tcl > $(BUILD)/write_cts_def.log 2>&1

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
	$(call stamp,$(RESULTS)/4_cts.odb flow/config.mk flow/grt_layers.tcl flow/grt_check.tcl flow/hold_cells.tcl,TME_HOLD_MARGINS=$(TME_HOLD_MARGINS) TME_HOLD_CELLS=$(TME_HOLD_CELLS))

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

# Timing at the SRAM inputs and clock pins of a stage database at every corner, on placement estimates
SRAM_TIMING_ODB ?= $(RESULTS)/4_cts.odb
sram-timing:
	@status=0; for corner in slow typical fast; do \
	  TME_CORNER=$$corner LAYOUT_ODB=$(SRAM_TIMING_ODB) SDC=$(SDC_FUNC) FLOW_HOME=$(FLOW_HOME) \
	    $(LAYPNR) -exit -no_init -threads 4 flow/sram_timing.tcl > $(BUILD)/sram_timing_$$corner.log 2>&1 || status=1; \
	  sed -n '/^sram clock/,$$p' $(BUILD)/sram_timing_$$corner.log; grep -h "^FAIL" $(BUILD)/sram_timing_$$corner.log; \
	done; exit $$status

# Each measurement must fail on a bad layout
test-checks:
	@for script in utilization vt_share conformance clock_report slack_report sram_timing; do \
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
HOLD_COMPARE = FLOW_HOME=$(FLOW_HOME) TME_ROOT=$(CURDIR) $(LAYPNR) -exit -no_init -threads 4 flow/hold_compare.tcl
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
