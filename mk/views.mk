# own check of the timing views against the routed database, one session a corner
VIEW_CHECK_slow ?= $(VIEWS)/chakwal_slow.lib
VIEW_CHECK_typ ?= $(VIEWS)/chakwal_typ.lib
VIEW_CHECK_fast ?= $(VIEWS)/chakwal_fast.lib
VIEW_CHECK_LOGS ?= $(VIEWS)

.PHONY: check-views

check-views: $(filter $(BUILD)/lib/%,$(VIEW_CORNER_LIBS_slow) $(VIEW_CORNER_LIBS_fast))
	@mkdir -p $(VIEW_CHECK_LOGS)
	@status=0; \
	$(foreach corner,slow typ fast, \
	  CORNER=$(corner) CORNER_LIBS="$(VIEW_CORNER_LIBS_$(corner))" ODB_FILE=$(SIGNOFF_HANDOFF)/final.odb \
	  VIEW_SDC=constraints/func_fast.sdc VIEW_FILE=$(VIEW_CHECK_$(corner)) SLOW_VIEW_FILE=$(VIEW_CHECK_slow) \
	  CHECK_SPEF=$(VIEW_CHECK_LOGS)/check_views_$(corner).spef \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_views.tcl > $(VIEW_CHECK_LOGS)/check_views_$(corner).log 2>&1 \
	  || status=1; \
	  grep -E '^(PASS|FAIL|Error)' $(VIEW_CHECK_LOGS)/check_views_$(corner).log || status=1;) \
	exit $$status

# the timing views also take the model's own constraints
$(foreach corner,slow typ fast,$(VIEWS)/chakwal_$(corner).lib): constraints/views/model.sdc
