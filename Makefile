# Build of the tme block
include tools/tools.mk

# Settings
N_SEARCH ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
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
        TME_ROOT=$(CURDIR) OPENROAD_EXE=$(LAYPNR) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: all synth floorplan place early picture report rtl-list design-json bumps clean-flow FORCE
all: place

# Inputs of each stage, hashed by content: a stage runs again only when its hash changes
define stamp
	@mkdir -p $(STAMPS)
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
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log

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
	$(call stamp,$(RESULTS)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/repair.tcl $(SDC_FUNC),)

$(PLACED_DEF): $(STAMPS)/place.hash
	@echo "place: from $(RESULTS)/2_floorplan.odb"
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	LAYOUT_ODB=$(RESULTS)/3_place.odb LAYOUT_DEF=$@ $(LAYPNR) -exit -no_init -threads 8 flow/write_def.tcl > $(BUILD)/write_place_def.log 2>&1

place: $(PLACED_DEF)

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
