# continuous integration: function checks, the flow through placement, its checks and equivalence
CI_OUT := build/ci
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/chakwal.toml

SIGNOFF_FAST_CONFIG := signoff/chakwal_fast.toml

.PHONY: ci ci-function ci-function-fast ci-early ci-early-fast
ci: ci-function ci-function-fast place check_floorplan ci-early ci-early-fast equiv
	@echo "ci: 7 passed, 0 failed"

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# the bench at the fast grade's core period
ci-function-fast:
	$(SIGNOFF) run $(SIGNOFF_FAST_CONFIG) --only lock,design,bench --out $(CI_OUT)/function_fast

# constraints and exceptions in both modes at each grade, on the placed design
ci-early: $(RESULTS)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(CI_OUT)/early

ci-early-fast: $(RESULTS)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_FAST_CONFIG) --early $< --out $(CI_OUT)/early_fast
