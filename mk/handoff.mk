# short excerpts of the hand-off reports, for runs/handoff
HANDOFF_EXCERPTS ?= runs/handoff
HANDOFF_TIMING ?= $(SIGNOFF_OUT)
HANDOFF_IR ?= $(SIGNOFF_OUT)
DENSITY_LOG ?= $(CHECKS)/current_density.log

.PHONY: handoff-excerpts

# the check's output is kept even when it fails, so that the excerpt shows the failure
$(CHECKS)/current_density.log: FORCE
	@mkdir -p $(@D)
	-@$(CHECKS_MAKE) check-current-density IR_FOLDER=$(HANDOFF_IR)/ir > $@ 2>&1

handoff-excerpts: $(DENSITY_LOG)
	$(PYTHON) scripts/handoff_excerpts.py --timing $(HANDOFF_TIMING) --ir $(HANDOFF_IR) --density $(DENSITY_LOG) \
	  --checks $(CHECKS) --chains $(SCAN_CHAINS) --out $(HANDOFF_EXCERPTS)
