# Repair buffers and inverters of a layout by original net, class, stage and place (flow/repair_buffers.tcl)

# The layout and the earlier stages of the same build; REPAIR_RUN names the run in the report's heading
REPAIR_RESULTS ?= $(RESULTS)
REPAIR_STAGES ?= 2_floorplan 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt
REPAIR_LAYOUT_STAGE ?= 6_final
REPAIR_DIR ?= $(BUILD)/repair-buffers
REPAIR_OUT ?= $(REPAIR_DIR)/repair-buffers.txt
REPAIR_RUN ?= $(REPAIR_RESULTS)
REPAIR_NAMES = $(foreach stage,$(REPAIR_STAGES),$(stage)=$(REPAIR_DIR)/$(stage).names)

.PHONY: repair-buffers repair-buffers-fault
repair-buffers:
	@mkdir -p $(REPAIR_DIR)
	@for stage in $(REPAIR_STAGES); do \
	  LAYOUT_ODB=$(REPAIR_RESULTS)/$$stage.odb NAMES_OUT=$(REPAIR_DIR)/$$stage.names \
	    $(LAYPNR) -exit -no_init -threads 4 flow/repair_names.tcl > $(REPAIR_DIR)/$$stage.log 2>&1 \
	    || { tail -5 $(REPAIR_DIR)/$$stage.log; exit 1; }; \
	done
	LAYOUT_ODB=$(REPAIR_RESULTS)/$(REPAIR_LAYOUT_STAGE).odb LAYOUT_STAGE=$(REPAIR_LAYOUT_STAGE) STAGE_NAMES="$(REPAIR_NAMES)" \
	  REPORT_OUT=$(REPAIR_OUT) RUN_NAME="$(REPAIR_RUN)" \
	  $(LAYPNR) -exit -no_init -threads 4 flow/repair_buffers.tcl > $(REPAIR_DIR)/repair_buffers.log 2>&1 \
	  || { tail -5 $(REPAIR_DIR)/repair_buffers.log; exit 1; }
	@grep -h "^repair_buffers:" $(REPAIR_DIR)/repair_buffers.log

# Fault case: a stage's name list with a line that is no "instance master" pair must stop the report
repair-buffers-fault:
	@mkdir -p $(REPAIR_DIR)
	@if LAYOUT_ODB=$(REPAIR_RESULTS)/$(REPAIR_LAYOUT_STAGE).odb LAYOUT_STAGE=$(REPAIR_LAYOUT_STAGE) \
	    STAGE_NAMES="3_place=tests/cases/repair_names_bad.txt" REPORT_OUT=$(REPAIR_DIR)/fault.txt RUN_NAME=fault \
	    $(LAYPNR) -exit -no_init -threads 4 flow/repair_buffers.tcl > $(REPAIR_DIR)/fault.log 2>&1; then \
	  echo "repair-buffers-fault: FAIL: the report passed a bad name list"; exit 1; \
	fi
	@grep -q "not understood" $(REPAIR_DIR)/fault.log || { echo "repair-buffers-fault: FAIL: stopped for another reason"; tail -3 $(REPAIR_DIR)/fault.log; exit 1; }
	@echo "repair-buffers-fault: PASS: $$(grep -o 'repair_buffers: .*not understood.*' $(REPAIR_DIR)/fault.log | head -1)"
