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

# each bank's clock lead and capture lag against its input registers, and the setup at slow and hold at
# fast of its three stages, on the parasitics that a sign-off run extracted
BANK_STAGES_SIGNOFF ?= $(SIGNOFF_OUT)
BANK_STAGES_REPORT ?= build/reports/$(SIGNOFF_NAME)/bank_stages.txt
BANK_STAGES_SDC ?= $(if $(findstring _fast,$(SIGNOFF_NAME)),constraints/func_fast.sdc,constraints/func.sdc)
BANK_STAGES_LIBS_slow = $(SLOW_LIB_FILES)
BANK_STAGES_LIBS_fast = $(FAST_LIB_FILES)

.PHONY: bank-stages

bank-stages:
	@mkdir -p $(dir $(BANK_STAGES_REPORT))
	@rm -f $(BANK_STAGES_REPORT)
	@for corner in slow fast; do \
	  spef=$(BANK_STAGES_SIGNOFF)/parasitics/$$(case $$corner in slow) echo slow_1p08V_125C;; *) echo fast_1p32V_m40C;; esac).spef; \
	  test -f $$spef || { echo "bank stages: CANNOT RUN, no $$spef"; exit 2; }; \
	  libs="$(BANK_STAGES_LIBS_slow)"; test $$corner = fast && libs="$(BANK_STAGES_LIBS_fast)"; \
	  LEF_FILES="$(LEF_FILES)" CORNER=$$corner CORNER_LIBS="$$libs" ODB_FILE=$(SIGNOFF_HANDOFF)/final.odb \
	    SDC_FILE=$(BANK_STAGES_SDC) SPEF_FILE=$$spef $(OPENROAD) -no_init -no_splash -exit scripts/bank_stages.tcl \
	    > $(BANK_STAGES_REPORT).$$corner.log 2>&1 || { tail -5 $(BANK_STAGES_REPORT).$$corner.log; exit 2; }; \
	  grep -q '^bank stages: CANNOT RUN' $(BANK_STAGES_REPORT).$$corner.log && { grep '^bank stages' $(BANK_STAGES_REPORT).$$corner.log; exit 2; }; \
	  sed -n '/^corner /,$$p' $(BANK_STAGES_REPORT).$$corner.log >> $(BANK_STAGES_REPORT); \
	done
	@cat $(BANK_STAGES_REPORT)

# setup and hold of the paths between the clock domains in the shift mode, where the tester drives the
# clock pads in phase, on the parasitics that a sign-off run extracted
SHIFT_CROSSINGS_SIGNOFF ?= $(SIGNOFF_OUT)
SHIFT_CROSSINGS_REPORT ?= build/reports/$(SIGNOFF_NAME)/shift_crossings.txt

.PHONY: shift-crossings

shift-crossings:
	@mkdir -p $(dir $(SHIFT_CROSSINGS_REPORT))
	@rm -f $(SHIFT_CROSSINGS_REPORT)
	@for corner in slow fast; do \
	  spef=$(SHIFT_CROSSINGS_SIGNOFF)/parasitics/$$(case $$corner in slow) echo slow_1p08V_125C;; *) echo fast_1p32V_m40C;; esac).spef; \
	  test -f $$spef || { echo "shift crossings: CANNOT RUN, no $$spef"; exit 2; }; \
	  libs="$(BANK_STAGES_LIBS_slow)"; test $$corner = fast && libs="$(BANK_STAGES_LIBS_fast)"; \
	  LEF_FILES="$(LEF_FILES)" CORNER=$$corner CORNER_LIBS="$$libs" ODB_FILE=$(SIGNOFF_HANDOFF)/final.odb \
	    SDC_FILE=constraints/shift.sdc SPEF_FILE=$$spef $(OPENROAD) -no_init -no_splash -exit scripts/shift_crossings.tcl \
	    > $(SHIFT_CROSSINGS_REPORT).$$corner.log 2>&1 || { tail -5 $(SHIFT_CROSSINGS_REPORT).$$corner.log; exit 2; }; \
	  grep -q '^shift crossings: CANNOT RUN' $(SHIFT_CROSSINGS_REPORT).$$corner.log && { grep '^shift crossings' $(SHIFT_CROSSINGS_REPORT).$$corner.log; exit 2; }; \
	  sed -n '/^corner /,$$p' $(SHIFT_CROSSINGS_REPORT).$$corner.log >> $(SHIFT_CROSSINGS_REPORT); \
	done
	@cat $(SHIFT_CROSSINGS_REPORT)
