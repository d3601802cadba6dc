# Equivalence of each B0 round's netlist to the frozen A0 netlist (netlist against netlist)
#
# The A0 netlist is written from the copy of the routed A0 database that the rounds start from,
# each round's from its own database, both without the cells that have supply pins alone. The
# check pairs every register by name and leaves scan_en free, so the scan paths are compared too.
# It runs in the real path of its folder with the inputs in in/, as eqcheck needs.

EQUIV_B0_DIR = $(B0_BUILD)/equiv
# The rounds swap cells to SLVT, so the libraries take all three flavours
EQUIV_B0_LIBERTY = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
                   $(EQUIV_LIB_DIR)/fakeram7_256x256.lib $(EQUIV_LIB_DIR)/fakeram7_64x28.lib
EQUIV_B0_ROUNDS = $(shell seq 1 $(ECO_ROUNDS))

.PHONY: eco-equiv eco-equiv-fault

# Netlist of database $(1) into folder $(2), with EQUIV_FAULT=$(3)
define equiv_b0_netlist
	@mkdir -p $(2)
	@EQUIV_LAYOUT=$(1) EQUIV_NETLIST_DIR=$(2) EQUIV_REMOVE_PORTS= EQUIV_FAULT=$(3) \
	  $(LAYPNR) -exit -no_init -threads 4 tools/equiv_netlist.tcl > $(2)/netlist.log 2>&1 || { tail -20 $(2)/netlist.log; exit 1; }
endef

# One check of round $(1) in folder $(2), with EQUIV_FAULT=$(3); eqcheck's exit code goes to $(2)/exit_code
define equiv_b0_run
	@test -f $(B0_BUILD)/round$(1)/round$(1).odb || { echo "eco-equiv: no database of round $(1)"; exit 1; }
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@cp $(EQUIV_B0_DIR)/a0/netlist.v $(2)/in/a0.v
	$(call equiv_b0_netlist,$(B0_BUILD)/round$(1)/round$(1).odb,$(2)/b0,$(3))
	@cp $(2)/b0/netlist.v $(2)/in/b0.v
	@sed -e '/^#/d' -e "s|@LIBERTY@|$(foreach lib,$(realpath $(EQUIV_B0_LIBERTY)),'$(lib)',)|" -e 's|,]|]|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' tools/equiv_b0.yaml > $(2)/job.yaml
	@echo "eco-equiv: round $(1) against A0 in $(2)"
	@cd $$(realpath $(2)) && { eqcheck_status=0; $(EQCHECK) --config job.yaml > run.log 2>&1 || eqcheck_status=$$?; } && \
	  echo $$eqcheck_status > exit_code && grep -h 'Verdict' run.log; echo "eco-equiv: exit $$(cat exit_code)"
endef

$(EQUIV_B0_DIR)/a0/netlist.v: $(B0_START)/6_final.odb tools/equiv_netlist.tcl
	$(call equiv_b0_netlist,$(B0_START)/6_final.odb,$(EQUIV_B0_DIR)/a0,0)

# Every round's netlist must be proved equal to A0's
eco-equiv: $(EQUIV_B0_DIR)/a0/netlist.v
	@status=0; for round in $(EQUIV_B0_ROUNDS); do \
	  $(MAKE) --no-print-directory eco-equiv-round ROUND=$$round || status=1; \
	done; \
	test $$status = 0 && echo "eco-equiv: PASS" || { echo "eco-equiv: FAIL"; exit 1; }

.PHONY: eco-equiv-round
eco-equiv-round: $(EQUIV_B0_DIR)/a0/netlist.v
	$(call equiv_b0_run,$(ROUND),$(EQUIV_B0_DIR)/round$(ROUND),0)
	@test "$$(cat $(EQUIV_B0_DIR)/round$(ROUND)/exit_code)" = 0 || { echo "eco-equiv: round $(ROUND) FAIL"; exit 1; }

# The same check must find an inverted register input in the first round's netlist
eco-equiv-fault: $(EQUIV_B0_DIR)/a0/netlist.v
	$(call equiv_b0_run,1,$(EQUIV_B0_DIR)/fault,1)
	@grep -h '^equiv: fault' $(EQUIV_B0_DIR)/fault/b0/netlist.log
	@test "$$(cat $(EQUIV_B0_DIR)/fault/exit_code)" = 1 || { echo "eco-equiv-fault: FAIL: the difference was not found"; exit 1; }
	@echo "eco-equiv-fault: PASS: the difference was found"
