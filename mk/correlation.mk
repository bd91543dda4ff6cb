# hold slack of the flow's extraction against sign-off's, at the fast corner
HOLD_CORRELATION_BUILD ?= $(BUILD)
HOLD_CORRELATION_SIGNOFF ?= build/signoff/$(lastword $(GRADES))
HOLD_CORRELATION_CORNER ?= fast_1p32V_m40C
HOLD_CORRELATION_ODB ?= $(HOLD_CORRELATION_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FINAL_VARIANT)/5_route.odb
HOLD_CORRELATION_FLOW_SPEF ?= $(HOLD_CORRELATION_BUILD)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FINAL_VARIANT)/eco_after.spef
HOLD_CORRELATION_SIGNOFF_SPEF ?= $(HOLD_CORRELATION_SIGNOFF)/parasitics/$(HOLD_CORRELATION_CORNER).spef
HOLD_CORRELATION_REPORT ?= build/reports/$(PRODUCT)/hold_correlation.txt
HOLD_CORRELATION_HOLD_REPORTS = $(foreach mode,func shift,\
  $(mode) $(HOLD_CORRELATION_SIGNOFF)/timing/$(mode)/$(HOLD_CORRELATION_CORNER)/hold.rpt)

# the banks' Liberty is read from the build folder's own corrected copy
HOLD_CORRELATION_LIBS = $(patsubst $(WORK_HOME)/lib/%,$(abspath $(HOLD_CORRELATION_BUILD))/lib/%,$(FAST_LIB_FILES))

.PHONY: hold-correlation

# the layout and both extractions are not prerequisites, so that a record never starts the flow or sign-off
hold-correlation:
	@mkdir -p $(dir $(HOLD_CORRELATION_REPORT))
	ODB_FILE=$(HOLD_CORRELATION_ODB) FLOW_SPEF=$(HOLD_CORRELATION_FLOW_SPEF) \
	  SIGNOFF_SPEF=$(HOLD_CORRELATION_SIGNOFF_SPEF) FAST_LIB_FILES="$(HOLD_CORRELATION_LIBS)" \
	  HOLD_REPORTS="$(HOLD_CORRELATION_HOLD_REPORTS)" HOLD_CORRELATION_REPORT=$(HOLD_CORRELATION_REPORT) \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/hold_correlation.tcl > $(HOLD_CORRELATION_REPORT).log 2>&1 \
	  || (tail -20 $(HOLD_CORRELATION_REPORT).log; false)
	@sed -n '/^mode func:/,/^sign-off hold/p' $(HOLD_CORRELATION_REPORT) | sed '$$d'
	@grep 'paths compared' $(HOLD_CORRELATION_REPORT) || true
