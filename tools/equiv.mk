# Equivalence of the layout netlist to the RTL

# Settings; the layout is the placed database, or 6_final.odb or final.def for the routed netlist
EQUIV_DIR ?= build/equiv
EQUIV_LAYOUT ?= $(RESULTS)/3_place.odb
EQUIV_STAGES ?= $(BUILD)/synth/stages
EQUIV_BUDGET_S ?= 1800
EQUIV_THREADS ?= 8
EQUIV_REMOVED_PORTS := scan_out
# Threshold-voltage flavours whose Liberty the check reads: A0's two, or L R SL for a layout with SLVT cells (C0)
EQUIV_VTS ?= L R
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,$(EQUIV_VTS),$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
                $(EQUIV_LIB_DIR)/fakeram7_256x256.lib $(EQUIV_LIB_DIR)/fakeram7_64x28.lib
EQUIV_SOURCES = $(if $(wildcard $(RTL_LIST)),$(shell cat $(RTL_LIST)),$(sort $(wildcard rtl/*.v)))

.PHONY: equiv equiv-fault equiv-reference

# Reference from the RTL, without the scan outputs, which only the layout drives
equiv-reference:
	@mkdir -p $(EQUIV_DIR)/reference
	@test -d $(EQUIV_STAGES) || { echo "equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@echo "equiv: reference from the RTL"
	@$(GATESYN) ref --top tme -G N_SEARCH=$(N_SEARCH) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_DIR)/reference/findings.txt -o $(EQUIV_DIR)/reference/ref.v $(EQUIV_SOURCES) \
	  > $(EQUIV_DIR)/reference/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference/ref.log; exit 1; }
	@if grep -q '^stop' $(EQUIV_DIR)/reference/findings.txt; then grep '^stop' $(EQUIV_DIR)/reference/findings.txt; exit 1; fi

# One check in folder $(1), with EQUIV_FAULT=$(2); the exit code of eqcheck goes to $(1)/exit_code
define equiv_run
	@test -f $(EQUIV_LAYOUT) || { echo "equiv: no layout $(EQUIV_LAYOUT)"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@cp $(EQUIV_DIR)/reference/ref.v $(EQUIV_DIR)/reference/ref.v.boxes $(1)/in/
	@cp -r $(EQUIV_STAGES) $(1)/in/stages
	@echo "equiv: netlist of $(EQUIV_LAYOUT)"
	@EQUIV_LAYOUT=$(EQUIV_LAYOUT) EQUIV_NETLIST_DIR=$(1)/in EQUIV_REMOVE_PORTS="$(EQUIV_REMOVED_PORTS)" EQUIV_FAULT=$(2) \
	  $(LAYPNR) -exit -no_init -threads 4 tools/equiv_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }
	@sed -e '/^#/d' -e "s|@LIBERTY@|$(foreach lib,$(realpath $(EQUIV_LIBERTY)),'$(lib)',)|" -e 's|,]|]|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' tools/equiv.yaml > $(1)/job.yaml
	@echo "equiv: against the RTL in $(1)"
	@cd $$(realpath $(1)) && start=$$(date +%s) && { eqcheck_status=0; $(EQCHECK) --config job.yaml > run.log 2>&1 || eqcheck_status=$$?; } && \
	  echo $$eqcheck_status > exit_code && grep -h 'Verdict' run.log; \
	  echo "equiv: exit $$(cat exit_code) after $$(( $$(date +%s) - start )) s"
endef

# The layout netlist must be proved equal to the RTL
equiv: equiv-reference
	$(call equiv_run,$(EQUIV_DIR)/check,0)
	@test "$$(cat $(EQUIV_DIR)/check/exit_code)" = 0 || { echo "equiv: FAIL"; exit 1; }
	@echo "equiv: PASS"

# The same check must find an inverted register input
equiv-fault: equiv-reference
	$(call equiv_run,$(EQUIV_DIR)/fault,1)
	@grep -h '^equiv: fault' $(EQUIV_DIR)/fault/netlist.log
	@test "$$(cat $(EQUIV_DIR)/fault/exit_code)" = 1 || { echo "equiv-fault: FAIL: the difference was not found"; exit 1; }
	@grep -h 'suspect: fault_inverter' $(EQUIV_DIR)/fault/run.log || { echo "equiv-fault: FAIL: the difference found is not the inverted input"; exit 1; }
	@echo "equiv-fault: PASS: the difference was found"
