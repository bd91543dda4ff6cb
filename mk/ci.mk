# continuous integration: function checks, the flow through placement, its checks and equivalence,
# for the parent, the six-buffer derivative and the deep-buffer derivative
CI_OUT := build/ci$(PRODUCT:chakwal%=%)
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/$(lastword $(GRADES)).toml
SIGNOFF_FAST_CONFIG := signoff/$(firstword $(GRADES)).toml

# coverage and mutants run on the parent; the derivatives' benches run at both grades
CI_FUNCTION_CHECKS_chakwal := lock,design,bench,coverage,mutants
CI_FUNCTION_CHECKS_chakwal6 := lock,design,bench
CI_FUNCTION_CHECKS_chakwal8d := lock,design,bench
CI_STEPS := ci-function ci-function-fast place check_floorplan ci-early ci-early-fast equiv

.PHONY: ci ci-product ci-function ci-function-fast ci-early ci-early-fast
ci:
	$(MAKE) --no-print-directory PRODUCT=chakwal ci-product
	$(MAKE) --no-print-directory PRODUCT=chakwal6 ci-product
	$(MAKE) --no-print-directory PRODUCT=chakwal8d ci-product
	@echo "ci: $(words $(CI_STEPS) $(CI_STEPS) $(CI_STEPS)) passed, 0 failed"

ci-product: $(CI_STEPS)
	@echo "ci $(PRODUCT): $(words $(CI_STEPS)) passed"

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS_$(PRODUCT)) --out $(CI_OUT)/function

# the bench at the fast grade's core period
ci-function-fast:
	$(SIGNOFF) run $(SIGNOFF_FAST_CONFIG) --only lock,design,bench --out $(CI_OUT)/function_fast

# constraints and exceptions in both modes at each grade, on the placed design
ci-early: $(RESULTS)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(CI_OUT)/early

ci-early-fast: $(RESULTS)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_FAST_CONFIG) --early $< --out $(CI_OUT)/early_fast
