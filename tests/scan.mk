# Scan chain shift test of the layout netlist

# Settings; the layout is a DEF, the routed one or $(PLACED_DEF)
SCAN_DIR ?= build/scan
SCAN_LAYOUT ?= $(FINAL_DEF)
SCAN_FAULT_CHAIN ?= 5
SCAN_MARGIN ?= 64
SCAN_TIMEOUT_S ?= 1800
IVERILOG ?= iverilog
VVP ?= vvp
SCAN_MODELS = $(FLOW_HOME)/platforms/asap7/verilog
SCAN_CELL_MODELS = $(foreach group,AO INVBUF OA SIMPLE,$(SCAN_MODELS)/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
                   $(SCAN_MODELS)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: scan-netlist scan-test scan-test-fault

# Netlist and chain trace of a copy of the layout, and a copy of the netlist with one chain broken.
# Icarus can't parse the timing block of the kit's SRAM model, so the bench takes a copy without it.
scan-netlist:
	@test -f $(SCAN_LAYOUT) || { echo "scan: no layout $(SCAN_LAYOUT)"; exit 1; }
	@rm -rf $(SCAN_DIR)/netlist $(SCAN_DIR)/models
	@mkdir -p $(SCAN_DIR)/netlist $(SCAN_DIR)/models
	@echo "scan: copy of $(SCAN_LAYOUT)"
	@cp $(SCAN_LAYOUT) $(SCAN_DIR)/layout.def
	@echo "scan: netlist and chain trace"
	@SCAN_LAYOUT=$(SCAN_DIR)/layout.def SCAN_NETLIST_DIR=$(SCAN_DIR)/netlist SCAN_FAULT_CHAIN=$(SCAN_FAULT_CHAIN) \
	  $(OPENROAD) -exit -no_init -threads 4 tests/scan_netlist.tcl > $(SCAN_DIR)/netlist/netlist.log 2>&1 || \
	  { grep -h "^FAIL\|rror" $(SCAN_DIR)/netlist/netlist.log; tail -5 $(SCAN_DIR)/netlist/netlist.log; exit 1; }
	@grep -h "^scan netlist: chain\|^scan netlist: fault" $(SCAN_DIR)/netlist/netlist.log
	@sed '/^ *specify/,/^ *endspecify/d' $(SCAN_MODELS)/fakeram7_256x256.v > $(SCAN_DIR)/models/fakeram7_256x256.v

# One shift test in folder $(1) on netlist $(2); the simulator's exit code goes to $(1)/exit_code
define scan_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@echo "scan: compile $(2)"
	@$(IVERILOG) -g2012 -s scan_shift_tb -o $(1)/scan.vvp tests/scan_shift_tb.v $(2) $(SCAN_DIR)/netlist/vt_cells.v \
	  $(SCAN_CELL_MODELS) $(SCAN_DIR)/models/fakeram7_256x256.v tb/fakeram7_64x28.v > $(1)/compile.log 2>&1 || \
	  { grep -v "sorry: ifnone" $(1)/compile.log | tail -20; exit 1; }
	@echo "scan: shift in $(1)"
	@start=$$(date +%s); \
	  { status=0; timeout $(SCAN_TIMEOUT_S) $(VVP) -n $(1)/scan.vvp +chains=$(SCAN_DIR)/netlist/chains.txt +margin=$(SCAN_MARGIN) || status=$$?; \
	    echo $$status > $(1)/exit_code; } 2>&1 | tee $(1)/run.log; \
	  echo "scan: exit $$(cat $(1)/exit_code) after $$(( $$(date +%s) - start )) s"
endef

# Every chain must shift the pattern through with its traced length and parity
scan-test: scan-netlist
	$(call scan_run,$(SCAN_DIR)/test,$(SCAN_DIR)/netlist/tme.v)
	@test "$$(cat $(SCAN_DIR)/test/exit_code)" = 0 || { echo "scan-test: FAIL: exit $$(cat $(SCAN_DIR)/test/exit_code)"; exit 1; }
	@grep -q "^scan-test: PASS: 16 chains" $(SCAN_DIR)/test/run.log || { echo "scan-test: FAIL: no verdict"; exit 1; }

# The same test must find the broken chain, and only that one
scan-test-fault: scan-netlist
	$(call scan_run,$(SCAN_DIR)/fault,$(SCAN_DIR)/netlist/fault/tme.v)
	@test "$$(cat $(SCAN_DIR)/fault/exit_code)" != 0 || { echo "scan-test-fault: FAIL: the broken chain passed"; exit 1; }
	@grep -q "^scan-test: FAIL: 1 of 16 chains" $(SCAN_DIR)/fault/run.log || { echo "scan-test-fault: FAIL: no verdict on one chain"; exit 1; }
	@grep -q "^scan: chain $(SCAN_FAULT_CHAIN): FAIL" $(SCAN_DIR)/fault/run.log || { echo "scan-test-fault: FAIL: chain $(SCAN_FAULT_CHAIN) not named"; exit 1; }
	@echo "scan-test-fault: PASS: the test failed on chain $(SCAN_FAULT_CHAIN), broken in the netlist"
