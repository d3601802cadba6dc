# Four-state reset simulation

# Settings; the layout is the final database of $(BUILD), or a DEF
POPPY ?= poppy
RESET_SIM_DIR ?= build/reset-sim
RESET_SIM_LAYOUT ?= $(RESULTS)/6_final.odb
RESET_SIM_SEED ?= 1
RESET_SIM_THREADS ?= 2
RESET_SIM_TIMEOUT_S ?= 300
RESET_SIM_TB := tb/tme_reset_tb.v
RESET_SIM_RTL = $(sort $(wildcard rtl/*.v))
RESET_SIM_MODELS = $(FLOW_HOME)/platforms/asap7/verilog
RESET_SIM_CELL_MODELS = $(foreach group,AO INVBUF OA SIMPLE,$(RESET_SIM_MODELS)/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)
RESET_SIM_SEQ_MODELS = $(RESET_SIM_MODELS)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_SIM_SRAM_MODELS = tb/fakeram7_64x28.v $(RESET_SIM_MODELS)/fakeram7_256x256.v

# Mutants: the RTL loses the reset of the command-pending register behind cmd_ready; in the netlist that
# register takes its data input from its own output, so reset never reaches it
RESET_SIM_FAULT_FILE := tme_ingress.v
RESET_SIM_FAULT_LINE := cmd_pending <= 1'b0;
RESET_SIM_FAULT_REGISTER ?= u_ingress.cmd_pending*
RESET_SIM_FAULT_PORT := cmd_ready

.PHONY: reset-sim reset-sim-rtl reset-sim-netlist reset-sim-fault reset-sim-fault-rtl reset-sim-fault-netlist reset-sim-layout

# One simulation in folder $(1) of the sources in $(2); the simulator's exit code goes to $(1)/exit_code
define reset_sim_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@for file in $(RESET_SIM_TB) $(2); do \
	  test -f $$file || { echo "reset-sim: no file $$file" >&2; echo missing > $(1)/exit_code; exit 1; }; \
	  echo $$file; \
	done > $(1)/files.f
	@echo "reset-sim: $$(wc -l < $(1)/files.f) files in $(1)/files.f"
	@start=$$(date +%s); \
	  { status=0; timeout $(RESET_SIM_TIMEOUT_S) $(POPPY) sim -f $(1)/files.f --top tme_reset_tb --seed $(RESET_SIM_SEED) -nospecify \
	      --threads $(RESET_SIM_THREADS) --build-threads $(RESET_SIM_THREADS) > $(1)/run.log 2>&1 || status=$$?; \
	    echo $$status > $(1)/exit_code; }; \
	  grep -h "^reset-sim" $(1)/run.log | grep -v "^reset-sim: cycle"; \
	  grep -h "^reset-sim: cycle" $(1)/run.log | head -4; \
	  echo "reset-sim: exit $$(cat $(1)/exit_code) after $$(( $$(date +%s) - start )) s"
endef

# A run passes on exit 0 with the bench's verdict
define reset_sim_pass
	@test "$$(cat $(1)/exit_code)" = 0 || { echo "$(2): FAIL: exit $$(cat $(1)/exit_code), see $(1)/run.log"; exit 1; }
	@grep -q "^reset-sim: PASS" $(1)/run.log || { echo "$(2): FAIL: no verdict in $(1)/run.log"; exit 1; }
	@echo "$(2): PASS"
endef

# A mutant passes only when the run fails on the unknown control output
define reset_sim_caught
	@test "$$(cat $(1)/exit_code)" = 1 || { echo "$(2): FAIL: exit $$(cat $(1)/exit_code), not the bench's failure"; exit 1; }
	@grep -q "^reset-sim: cycle [0-9]*: $(RESET_SIM_FAULT_PORT) is unknown" $(1)/run.log || \
	  { echo "$(2): FAIL: the unknown $(RESET_SIM_FAULT_PORT) was not reported"; exit 1; }
	@grep -q "^reset-sim: FAIL" $(1)/run.log || { echo "$(2): FAIL: no verdict in $(1)/run.log"; exit 1; }
	@echo "$(2): PASS: the unknown $(RESET_SIM_FAULT_PORT) was reported"
endef

# The RTL, with the kit's clock gate model behind the clock gate wrapper
reset-sim-rtl:
	$(call reset_sim_run,$(RESET_SIM_DIR)/rtl,$(RESET_SIM_RTL) $(RESET_SIM_SEQ_MODELS) $(RESET_SIM_SRAM_MODELS))
	$(call reset_sim_pass,$(RESET_SIM_DIR)/rtl,reset-sim-rtl)

# Netlist of the final layout, without physical cells, and its mutant
reset-sim-layout:
	@test -f $(RESET_SIM_LAYOUT) || { echo "reset-sim: no layout $(RESET_SIM_LAYOUT)"; exit 1; }
	@rm -rf $(RESET_SIM_DIR)/netlist
	@mkdir -p $(RESET_SIM_DIR)/netlist
	@echo "reset-sim: netlist of $(RESET_SIM_LAYOUT)"
	@RESET_SIM_LAYOUT=$(RESET_SIM_LAYOUT) RESET_SIM_NETLIST_DIR=$(RESET_SIM_DIR)/netlist RESET_SIM_FAULT_REGISTER='$(RESET_SIM_FAULT_REGISTER)' \
	  $(LAYPNR) -exit -no_init -threads $(RESET_SIM_THREADS) tools/reset_sim_netlist.tcl > $(RESET_SIM_DIR)/netlist/netlist.log 2>&1 || \
	  { grep -h "^FAIL\|rror" $(RESET_SIM_DIR)/netlist/netlist.log; tail -5 $(RESET_SIM_DIR)/netlist/netlist.log; exit 1; }
	@grep -h "^reset-sim netlist: [0-9]\|^reset-sim netlist: fault" $(RESET_SIM_DIR)/netlist/netlist.log

reset-sim-netlist: reset-sim-layout
	$(call reset_sim_run,$(RESET_SIM_DIR)/gate,$(RESET_SIM_DIR)/netlist/tme.v $(RESET_SIM_DIR)/netlist/vt_cells.v \
	  $(RESET_SIM_CELL_MODELS) $(RESET_SIM_SEQ_MODELS) $(RESET_SIM_SRAM_MODELS))
	$(call reset_sim_pass,$(RESET_SIM_DIR)/gate,reset-sim-netlist)

reset-sim:
	@status=0; \
	$(MAKE) --no-print-directory reset-sim-rtl || status=1; \
	$(MAKE) --no-print-directory reset-sim-netlist || status=1; \
	exit $$status

# Mutant RTL: a copy of the sources with one reset assignment taken out
reset-sim-fault-rtl:
	@rm -rf $(RESET_SIM_DIR)/fault_rtl_src
	@mkdir -p $(RESET_SIM_DIR)/fault_rtl_src
	@cp $(RESET_SIM_RTL) $(RESET_SIM_DIR)/fault_rtl_src/
	@sed -i "0,/$(RESET_SIM_FAULT_LINE)/{/$(RESET_SIM_FAULT_LINE)/d}" $(RESET_SIM_DIR)/fault_rtl_src/$(RESET_SIM_FAULT_FILE)
	@removed=$$(diff rtl/$(RESET_SIM_FAULT_FILE) $(RESET_SIM_DIR)/fault_rtl_src/$(RESET_SIM_FAULT_FILE) | grep -c '^<'); \
	  test "$$removed" = 1 || { echo "reset-sim-fault-rtl: FAIL: the mutation took $$removed lines out of $(RESET_SIM_FAULT_FILE)"; exit 1; }
	@echo "reset-sim: mutant RTL: \"$(RESET_SIM_FAULT_LINE)\" taken out of the reset branch in $(RESET_SIM_FAULT_FILE)"
	$(call reset_sim_run,$(RESET_SIM_DIR)/fault_rtl,$(addprefix $(RESET_SIM_DIR)/fault_rtl_src/,$(notdir $(RESET_SIM_RTL))) \
	  $(RESET_SIM_SEQ_MODELS) $(RESET_SIM_SRAM_MODELS))
	$(call reset_sim_caught,$(RESET_SIM_DIR)/fault_rtl,reset-sim-fault-rtl)

# Mutant netlist, written beside the netlist
reset-sim-fault-netlist: reset-sim-layout
	$(call reset_sim_run,$(RESET_SIM_DIR)/fault_gate,$(RESET_SIM_DIR)/netlist/fault/tme.v $(RESET_SIM_DIR)/netlist/vt_cells.v \
	  $(RESET_SIM_CELL_MODELS) $(RESET_SIM_SEQ_MODELS) $(RESET_SIM_SRAM_MODELS))
	$(call reset_sim_caught,$(RESET_SIM_DIR)/fault_gate,reset-sim-fault-netlist)

reset-sim-fault:
	@status=0; \
	$(MAKE) --no-print-directory reset-sim-fault-rtl || status=1; \
	$(MAKE) --no-print-directory reset-sim-fault-netlist || status=1; \
	exit $$status
