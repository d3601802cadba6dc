# Revision B0: timing ECO rounds on a copy of the routed A0 database, the B0 layout and its checks
#
# A0_BUILD    build folder of the routed A0 layout (read only; make final there first)
# A0_SIGNOFF  out folder of `signoff run signoff/tme_a0.toml` on that layout (default: the Makefile's SIGNOFF_OUT);
#             its parasitics/SS.spef and FF.spef time round 1. Without them round 1 takes the flow's own
#             6_final.spef and says so.
# B0_BUILD    build folder of B0; every file of B0 goes there
# ECO_ROUNDS  the rounds that make the B0 layout (1 to 3); the last one's database is B0's
A0_BUILD ?= build/flow
A0_SIGNOFF ?= $(or $(SIGNOFF_OUT),build/signoff)
B0_BUILD ?= build/b0
ECO_ROUNDS ?= 2
ECO_SETUP_MARGIN ?= 60
ECO_HOLD_MARGIN ?= 2
ECO_THREADS ?= 4

A0_RESULTS = $(A0_BUILD)/orfs/results/asap7/tme/base
B0_START = $(B0_BUILD)/a0
B0_RESULTS = $(B0_BUILD)/orfs/results/asap7/tme/base
B0_SDC_FUNC := constraints/tme_b0_func.sdc
B0_SDC_SHIFT := constraints/tme_b0_shift.sdc
B0_LAST = $(B0_BUILD)/round$(ECO_ROUNDS)/round$(ECO_ROUNDS)

# Parasitics of round 1: sign-off's where the A0 run left them, else the flow's own
A0_SPEF_SLOW = $(or $(wildcard $(A0_SIGNOFF)/parasitics/SS.spef),$(B0_START)/6_final.spef)
A0_SPEF_FAST = $(or $(wildcard $(A0_SIGNOFF)/parasitics/FF.spef),$(B0_START)/6_final.spef)

ECO_RUN = TME_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) ECO_SDC=$(B0_SDC_FUNC) ECO_THREADS=$(ECO_THREADS) \
          ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

.PHONY: b0 b0-frozen eco-start eco-round1 eco-round2 eco-round3 eco-count eco-count-fault b0-views b0-measure views-check views-check-fault

# Each B0 stage keeps a hash of its inputs' content and settings, as the A0 stages do, and runs again only
# when that hash changes: a new checkout or a copied file with a newer date runs nothing again
B0_STAMPS = $(B0_BUILD)/stamps
ECO_SETTINGS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_THREADS=$(ECO_THREADS)

# Each round that runs adds a line to this log, so that a run shows how often each round ran
ECO_RUN_LOG = $(B0_BUILD)/rounds.log

# The copy of the routed A0 database that the rounds start from, and its DEF, the frozen start
$(B0_STAMPS)/start.hash: FORCE | $(A0_BUILD)/final.def
	$(call stamp,$(A0_RESULTS)/6_final.odb $(A0_BUILD)/final.def $(A0_RESULTS)/6_final.spef,)

$(B0_START)/6_final.odb: $(B0_STAMPS)/start.hash
	@mkdir -p $(@D)
	cp $(A0_RESULTS)/6_final.odb $@.new
	cp $(A0_BUILD)/final.def $(B0_START)/final.def
	cp $(A0_RESULTS)/6_final.spef $(B0_START)/6_final.spef
	mv $@.new $@
eco-start: $(B0_START)/6_final.odb

# One round: $(1) the round, $(2) the database it starts from, $(3) and $(4) its slow and fast parasitics
define eco_round
	@mkdir -p $(B0_BUILD)/$(1)
	@echo "eco $(1): from $(2), parasitics $(3) (slow) and $(4) (fast)"
	@echo "eco $(1): run started $$(date -u '+%Y-%m-%d %H:%M:%S') UTC" >> $(ECO_RUN_LOG)
	$(ECO_RUN) ECO_IN_ODB=$(2) ECO_OUT_DIR=$(B0_BUILD)/$(1) ECO_SPEF_SLOW=$(3) ECO_SPEF_FAST=$(4) \
	  $(LAYPNR) -exit -no_init -threads $(ECO_THREADS) eco/$(1).tcl > $(B0_BUILD)/$(1)/$(1).log 2>&1 || \
	  { tail -20 $(B0_BUILD)/$(1)/$(1).log; exit 1; }
	@grep -h '^eco $(1)' $(B0_BUILD)/$(1)/$(1).log | grep -v ': worst' | tee $(B0_BUILD)/$(1)/$(1).rpt
endef

# Round 1 times A0 with the parasitics named above; their content is part of its inputs
$(B0_STAMPS)/round1.hash: FORCE | $(B0_START)/6_final.odb
	$(call stamp,$(B0_START)/6_final.odb $(A0_SPEF_SLOW) $(A0_SPEF_FAST) eco/round1.tcl eco/common.tcl $(B0_SDC_FUNC),$(ECO_SETTINGS))

$(B0_BUILD)/round1/round1.odb: $(B0_STAMPS)/round1.hash
	$(call eco_round,round1,$(B0_START)/6_final.odb,$(A0_SPEF_SLOW),$(A0_SPEF_FAST))
eco-round1: $(B0_BUILD)/round1/round1.odb

# Later rounds time the previous round's wires with the parasitics it extracted
$(B0_STAMPS)/round2.hash: FORCE | $(B0_BUILD)/round1/round1.odb
	$(call stamp,$(B0_BUILD)/round1/round1.odb $(B0_BUILD)/round1/round1.spef eco/round2.tcl eco/common.tcl $(B0_SDC_FUNC),$(ECO_SETTINGS))

$(B0_BUILD)/round2/round2.odb: $(B0_STAMPS)/round2.hash
	$(call eco_round,round2,$(B0_BUILD)/round1/round1.odb,$(B0_BUILD)/round1/round1.spef,$(B0_BUILD)/round1/round1.spef)
eco-round2: $(B0_BUILD)/round2/round2.odb

$(B0_STAMPS)/round3.hash: FORCE | $(B0_BUILD)/round2/round2.odb
	$(call stamp,$(B0_BUILD)/round2/round2.odb $(B0_BUILD)/round2/round2.spef eco/round3.tcl eco/common.tcl $(B0_SDC_FUNC),$(ECO_SETTINGS))

$(B0_BUILD)/round3/round3.odb: $(B0_STAMPS)/round3.hash
	$(call eco_round,round3,$(B0_BUILD)/round2/round2.odb,$(B0_BUILD)/round2/round2.spef,$(B0_BUILD)/round2/round2.spef)
eco-round3: $(B0_BUILD)/round3/round3.odb

# The B0 layout: the last round's database and DEF where the flow keeps its results, the netlist, and
# the GDS by the flow's own KLayout step from that DEF
$(B0_BUILD)/final.def: $(B0_LAST).odb
	@mkdir -p $(B0_RESULTS) $(B0_BUILD)/orfs/logs/asap7/tme/base
	cp $(B0_LAST).odb $(B0_RESULTS)/6_final.odb
	cp $(B0_LAST).def $(B0_RESULTS)/6_final.def
	cp $(B0_LAST).v $(B0_BUILD)/final.v
	$(ORFS) WORK_HOME=$(abspath $(B0_BUILD))/orfs ASAP7_USE_VT="LVT RVT SLVT" do-gds > $(B0_BUILD)/gds.log 2>&1 || { tail -20 $(B0_BUILD)/gds.log; exit 1; }
	cp $(B0_RESULTS)/6_final.gds $(B0_BUILD)/final.gds
	cp $(B0_LAST).def $@

b0: $(B0_BUILD)/final.def
	@echo "b0: reports of rounds 1 to $(ECO_ROUNDS), as written when each ran (this prints them again, it runs nothing):"
	@for round in $$(seq 1 $(ECO_ROUNDS)); do sed 's/^/  /' $(B0_BUILD)/round$$round/round$$round.rpt; done
	@echo "b0: round runs in $(ECO_RUN_LOG):"
	@sed 's/^/  /' $(ECO_RUN_LOG)

# Changed instances over all rounds, against 4% of A0's standard-cell logic instances
eco-count: $(B0_BUILD)/final.def
	python3 scripts/eco_count.py $(B0_START)/final.def $(B0_BUILD)/final.def --limit-pct 4 --report $(B0_BUILD)/eco_count.txt

# The start cells that the rounds moved, written into the [frozen] exceptions of the B0 sign-off configuration
b0-frozen: $(B0_BUILD)/final.def
	python3 scripts/eco_count.py $(B0_START)/final.def $(B0_BUILD)/final.def --limit-pct 4 --frozen-toml signoff/tme_b0.toml > $(B0_BUILD)/eco_frozen.log
	@grep 'moved start cells' $(B0_BUILD)/eco_frozen.log

# The count must fail on too many moved cells and on a line it can't parse
eco-count-fault:
	@mkdir -p $(B0_BUILD)
	@status=0; \
	python3 scripts/eco_count.py tests/cases/eco_start.def tests/cases/eco_moved.def > $(B0_BUILD)/eco_count_fault.log 2>&1 || status=$$?; \
	cat $(B0_BUILD)/eco_count_fault.log; \
	test $$status = 1 || { echo "eco-count-fault: FAIL: too many moved cells passed (exit $$status)"; exit 1; }; \
	status=0; \
	python3 scripts/eco_count.py tests/cases/eco_start.def tests/cases/eco_unparsable.def > $(B0_BUILD)/eco_count_fault.log 2>&1 || status=$$?; \
	cat $(B0_BUILD)/eco_count_fault.log; \
	test $$status = 2 || { echo "eco-count-fault: FAIL: an unparsable line passed (exit $$status)"; exit 1; }; \
	echo "eco-count-fault: PASS: both bad inputs failed"

# Hand-off views of B0, as `make views` writes A0's: one tool run a corner, from constraints without drivers
B0_VIEWS = $(B0_BUILD)/views
B0_VIEW_SDC = $(B0_VIEWS)/tme_func_no_drivers.sdc
B0_HANDOFF = LAYOUT_ODB=$(B0_RESULTS)/6_final.odb VIEWS_DIR=$(B0_VIEWS) $(LAYPNR) -exit -no_init -threads $(ECO_THREADS) flow/handoff.tcl
$(B0_VIEWS)/tme.lef: $(B0_BUILD)/final.def flow/handoff.tcl flow/liberty.tcl $(B0_SDC_FUNC) $(B0_SDC_SHIFT)
	@mkdir -p $(B0_VIEWS)
	grep -v '^set_driving_cell' $(B0_SDC_FUNC) > $(B0_VIEW_SDC)
	for corner in $(VIEW_CORNERS); do \
	  echo "b0-views: $$corner"; \
	  TME_CORNER=$$corner SDC=$(B0_VIEW_SDC) $(B0_HANDOFF) > $(B0_VIEWS)/$$corner.log 2>&1 || { tail -20 $(B0_VIEWS)/$$corner.log; exit 1; }; \
	done
	TME_MODE=func SDC=$(B0_SDC_FUNC) $(B0_HANDOFF) > $(B0_VIEWS)/func.log 2>&1 || { tail -20 $(B0_VIEWS)/func.log; exit 1; }
	TME_MODE=shift SDC=$(B0_SDC_SHIFT) $(B0_HANDOFF) > $(B0_VIEWS)/shift.log 2>&1 || { tail -20 $(B0_VIEWS)/shift.log; exit 1; }
	@if grep -l 'signoff\|^source' $(B0_VIEWS)/tme_func.sdc $(B0_VIEWS)/tme_shift.sdc; then echo "b0-views: a mode's constraints do not stand alone"; exit 1; fi
	cp $(B0_BUILD)/final.gds $(B0_VIEWS)/tme.gds
	@ls $(B0_VIEWS)

b0-views: $(B0_VIEWS)/tme.lef

# Each view of both revisions exists and is read back by the tool that uses it
# (the logs go to the B0 build folder, the A0 folder is only read); $(call views_check,VIEWS,NAME[,LOG FOLDER])
VIEWS_CHECK = $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) flow/views_check.tcl
define views_check
	@echo "views-check: $(2), $(1)"
	@mkdir -p $(or $(3),$(B0_BUILD))/views_check
	@for part in abstract netlist; do \
	  VIEWS_PART=$$part VIEWS_DIR=$(1) $(VIEWS_CHECK) > $(or $(3),$(B0_BUILD))/views_check/$(2)_$$part.log 2>&1 || \
	    { grep '^FAIL' $(or $(3),$(B0_BUILD))/views_check/$(2)_$$part.log || tail -5 $(or $(3),$(B0_BUILD))/views_check/$(2)_$$part.log; exit 1; }; \
	  grep -h '^PASS\|^FAIL' $(or $(3),$(B0_BUILD))/views_check/$(2)_$$part.log; \
	done
	@QT_QPA_PLATFORM=offscreen klayout -b -rd gds=$(1)/tme.gds -rd top=tme -r scripts/gds_check.py || exit 1
endef

views-check:
	$(call views_check,$(A0_BUILD)/views,a0)
	$(call views_check,$(B0_VIEWS),b0)

# The same check must fail on a folder with a view missing and a Liberty cut short
views-check-fault:
	@rm -rf $(B0_BUILD)/views_bad && mkdir -p $(B0_BUILD)/views_bad
	@cp tests/cases/views_bad.lib $(B0_BUILD)/views_bad/tme_slow.lib
	@for part in abstract netlist; do \
	  if VIEWS_PART=$$part VIEWS_DIR=$(B0_BUILD)/views_bad $(VIEWS_CHECK) > $(B0_BUILD)/views_bad/check_$$part.log 2>&1; then \
	    echo "views-check-fault: FAIL: the $$part views of a bad folder passed"; exit 1; fi; \
	  grep -h '^FAIL' $(B0_BUILD)/views_bad/check_$$part.log | head -3; \
	done
	@if QT_QPA_PLATFORM=offscreen klayout -b -rd gds=tests/cases/views_bad.lib -rd top=tme -r scripts/gds_check.py; then \
	  echo "views-check-fault: FAIL: a file that is no GDS passed"; exit 1; fi
	@echo "views-check-fault: PASS: the bad views failed"

# The project's measurements on B0: insertion delay and skew, slack at each corner, Vt share; and the
# slow-corner slack of A0 (its final DEF and hand-off SPEF) under B0's constraints, the figure before the rounds,
# which is reported and not judged (A0 need not meet 1000 ps; a missing report fails)
B0_MEASURE = LAYOUT_DEF=$(B0_BUILD)/final.def $(OPENROAD) -exit -no_init -threads $(ECO_THREADS)
b0-measure: $(B0_VIEWS)/tme.lef
	@status=0; \
	$(B0_MEASURE) flow/utilization.tcl > $(B0_BUILD)/utilization.log 2>&1 || status=1; \
	$(B0_MEASURE) flow/vt_share.tcl > $(B0_BUILD)/vt_share.log 2>&1 || status=1; \
	for corner in $(VIEW_CORNERS); do \
	  TME_CORNER=$$corner SPEF=$(B0_VIEWS)/tme_$$corner.spef SDC=$(B0_SDC_FUNC) $(B0_MEASURE) flow/clock_report.tcl > $(B0_BUILD)/clock_$$corner.log 2>&1 || status=1; \
	  TME_CORNER=$$corner SPEF=$(B0_VIEWS)/tme_$$corner.spef SDC=$(B0_SDC_FUNC) $(B0_MEASURE) flow/slack_report.tcl > $(B0_BUILD)/slack_$$corner.log 2>&1 || status=1; \
	done; \
	LAYOUT_DEF=$(A0_BUILD)/final.def TME_CORNER=slow SPEF=$(A0_BUILD)/views/tme_slow.spef SDC=$(B0_SDC_FUNC) \
	  $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) flow/slack_report.tcl > $(B0_BUILD)/slack_a0_slow.log 2>&1; \
	grep -q "^setup worst" $(B0_BUILD)/slack_a0_slow.log || { echo "FAIL: no slack report of A0 under B0's constraints"; status=1; }; \
	grep -h "^PASS\|^FAIL\|^corner\|^insertion\|^setup\|^hold\|^endpoints\|^cells\|^standard" $(B0_BUILD)/utilization.log $(B0_BUILD)/vt_share.log \
	  $(B0_BUILD)/clock_*.log $(B0_BUILD)/slack_slow.log $(B0_BUILD)/slack_typical.log $(B0_BUILD)/slack_fast.log | tee $(B0_BUILD)/measure.rpt; \
	echo "A0 before the rounds, with B0's constraints (a reference, not a check of B0):" | tee -a $(B0_BUILD)/measure.rpt; \
	grep -h "^corner\|^setup\|^hold\|^endpoints" $(B0_BUILD)/slack_a0_slow.log | sed 's/^/  /' | tee -a $(B0_BUILD)/measure.rpt; \
	exit $$status
