# hold cells of every stage, from this build or another build folder of the flow
HOLD_CELLS_BUILD ?= $(BUILD)
HOLD_CELLS_REPORT ?= build/reports/$(PRODUCT)/hold_cells.txt
HOLD_CELLS_RESULTS = $(HOLD_CELLS_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)
HOLD_CELLS_STAGES = 3_place=$(HOLD_CELLS_RESULTS)/$(FLOW_VARIANT)/3_place.odb \
  4_1_cts=$(HOLD_CELLS_RESULTS)/$(FLOW_VARIANT)/4_1_cts.odb \
  5_1_grt=$(HOLD_CELLS_RESULTS)/$(FLOW_VARIANT)/5_1_grt.odb \
  5_route=$(HOLD_CELLS_RESULTS)/$(FLOW_VARIANT)/5_route.odb \
  $(FINAL_VARIANT)=$(HOLD_CELLS_RESULTS)/$(FINAL_VARIANT)/5_route.odb

# the banks' Liberty is read from the build folder's own corrected copies
hold_cells_libs = $(patsubst $(WORK_HOME)/lib/%,$(abspath $(HOLD_CELLS_BUILD))/lib/%,$(1))

.PHONY: hold-cells

# the stage databases are not prerequisites, so that a record never starts the flow
hold-cells:
	@mkdir -p $(dir $(HOLD_CELLS_REPORT))
	HOLD_STAGES="$(HOLD_CELLS_STAGES)" HOLD_CELLS_REPORT=$(HOLD_CELLS_REPORT) \
	  SLOW_LIB_FILES="$(call hold_cells_libs,$(SLOW_LIB_FILES))" FAST_LIB_FILES="$(call hold_cells_libs,$(FAST_LIB_FILES))" \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/hold_cells.tcl > $(HOLD_CELLS_REPORT).log 2>&1 \
	  || (tail -20 $(HOLD_CELLS_REPORT).log; false)
	@cat $(HOLD_CELLS_REPORT)
