SIM_EXE ?= /usr/local/bin/poppy
PYTHON ?= python3

# The bench at every supported count and depth, each at both grades' core periods. A run that fails
# keeps its output beside the log that a pass would have written, so the next make runs it again.
BENCH_COUNTS_OUT := build/bench_counts
BENCH_COUNT_CONFIGS := $(foreach base,6 7 8 9 10 8d,$(base) $(base)_fast)

design_field = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(2))' $(1))
BENCH_COUNT_TESTS := $(shell $(PYTHON) -c 'import json; print(" ".join(run.split()[0].split("=")[1] for run in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_COUNT_SOURCES := $(shell $(PYTHON) -c 'import json; design = json.load(open("design.json")); print(" ".join(design["files"] + design["bench"]["files"]))')
BENCH_STANDARD_PERIOD := $(call design_field,design.json,design["clocks"][0]["period_ns"])
BENCH_FAST_PERIOD := $(call design_field,design_fast.json,design["clocks"][0]["period_ns"])

# configuration names: buffer count, d for the deep banks, _fast for the fast grade's period
count_base = $(firstword $(subst _, ,$(1)))
count_deep = $(filter %d,$(call count_base,$(1)))
count_defines = CHAKWAL_BUFFERS=$(patsubst %d,%,$(call count_base,$(1))) $(if $(call count_deep,$(1)),CHAKWAL_DEEP_BANKS)
count_period = $(if $(filter fast,$(subst _, ,$(1))),$(BENCH_FAST_PERIOD),$(BENCH_STANDARD_PERIOD))
count_sram = $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(if $(call count_deep,$(1)),1024,512)x64_c2_bm_bist.v

# sources listed in $(1), defines $(2), run $(3), core period $(4)
BENCH_COUNT_SIM = $(SIM_EXE) sim -f $(1) --top chakwal_tb -DFUNCTIONAL $(addprefix -D,$(2)) -nospecify \
  --threads 1 --build-threads 1 +test=$(3) +seed=1 +period_ns=$(4)

BENCH_COUNT_LOGS := $(foreach config,$(BENCH_COUNT_CONFIGS),$(foreach test,$(BENCH_COUNT_TESTS),$(BENCH_COUNTS_OUT)/$(config)/$(test).log))

.PHONY: bench-counts

$(BENCH_COUNT_LOGS): $(BENCH_COUNTS_OUT)/%.log: $(BENCH_COUNT_SOURCES) tools/bench_counts.mk
	@mkdir -p $(@D)
	@rm -f $@ $(@:.log=.failed)
	@printf '%s\n' $(CELL_MODELS) $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(call count_sram,$(*D)) $(BENCH_COUNT_SOURCES) > $(@:.log=.f)
	@$(call BENCH_COUNT_SIM,$(@:.log=.f),$(call count_defines,$(*D)),$(*F),$(call count_period,$(*D))) \
	  > $(@:.log=.out) 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(@:.log=.out) && ! grep -q 'BENCH FAIL' $(@:.log=.out); then \
	  mv $(@:.log=.out) $@; echo "$*: pass"; \
	else \
	  mv $(@:.log=.out) $(@:.log=.failed); echo "$*: FAIL (exit $$status), see $(@:.log=.failed)"; \
	fi

# one line a configuration: runs passed, throughput, worst tag latency, frames stored and time simulated
bench-counts: $(BENCH_COUNT_LOGS)
	@test -n "$(BENCH_COUNT_TESTS)" || { echo "bench counts: CANNOT RUN, design.json lists no runs"; exit 2; }
	@for config in $(BENCH_COUNT_CONFIGS); do \
	  passed=0; failed=""; period=$(BENCH_STANDARD_PERIOD); \
	  case $$config in *_fast) period=$(BENCH_FAST_PERIOD);; esac; \
	  for test in $(BENCH_COUNT_TESTS); do \
	    if [ -f $(BENCH_COUNTS_OUT)/$$config/$$test.log ]; then passed=$$((passed + 1)); else failed="$$failed $$test"; fi; \
	  done; \
	  cat $(BENCH_COUNTS_OUT)/$$config/*.log $(BENCH_COUNTS_OUT)/$$config/*.failed 2>/dev/null | awk \
	    -v config=$$config -v passed=$$passed -v runs=$(words $(BENCH_COUNT_TESTS)) -v period=$$period \
	    -v failed="$$failed" \
	    '/^FIGURE throughput_mbps / { throughput = $$3 } \
	     /^FIGURE tag_latency_cycles / && $$3 > latency { latency = $$3 } \
	     /^run [a-z]*: .* frames stored, / { stored += $$3; simulated += $$(NF - 2) } \
	     END { printf "%-8s %s ns  %2d of %2d pass  %6s Mbps  %6s cycles  %4d frames  %8.1f us%s\n", config, period, \
	           passed, runs, throughput, latency, stored, simulated, failed == "" ? "" : "  failed:" failed }'; \
	done | tee $(BENCH_COUNTS_OUT)/summary.txt
	@! grep -q 'failed:' $(BENCH_COUNTS_OUT)/summary.txt
