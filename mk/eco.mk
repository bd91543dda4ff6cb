# Release 1.2 adds the replay flag as a metal-only ECO on the signed-off base layout. The base keeps the
# files of its own commit, checked below; the new RTL, model and bench are a patch applied to a copy,
# and the layout change is a script on the base's routed database.

# the new RTL's synthesis runs in a make of its own, which reads none of this
ifndef ECO_SYNTHESIS
ECO_BASE_COMMIT := b42af132b1dbef6da5daf97333f3fbb11a4aa085
ECO_PATCH := eco/replay_flag.patch
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/synth/$(DESIGN_NAME).v
ECO_VARIANT := replay
ECO_RESULTS := $(call variant_results,$(ECO_VARIANT))
ECO_REPORTS := $(BUILD)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_HANDOFF := build/chakwal_eco
BASE_RESULTS := $(call variant_results,$(FINAL_VARIANT))

.PHONY: eco-base-check eco-src eco-synth eco-replay signoff-base replay-final replay-final-bad eco-path-timing eco-wires eco-diff

# everything that builds the base must equal the base commit's files
ECO_OWN_FILES := doc runs README.md tools/README.rst eco mk/eco.mk flow/eco_replay.tcl signoff/chakwal_eco.toml tools/replay.mk \
  scripts/eco_path_timing.tcl scripts/net_wire_lengths.py scripts/handoff_excerpts.py

eco-base-check:
	@git rev-parse --verify -q $(ECO_BASE_COMMIT)^{commit} > /dev/null || \
	  { echo "eco: CANNOT RUN, base commit $(ECO_BASE_COMMIT) is not in this checkout"; exit 2; }
	@git diff --quiet $(ECO_BASE_COMMIT) -- . $(addprefix ':(exclude)',$(ECO_OWN_FILES)) || \
	  { git diff --stat $(ECO_BASE_COMMIT) -- . $(addprefix ':(exclude)',$(ECO_OWN_FILES)); \
	    echo "eco: the base's files differ from base commit $(ECO_BASE_COMMIT)"; exit 1; }
	@echo "eco: the base's files are those of base commit $(ECO_BASE_COMMIT)"

# the new RTL, model and bench, with the bench list pointing into the copy
$(BUILD)/stamps/eco-src: $(ECO_PATCH) design.json $(RTL_FILES) $(wildcard model/*.sv tb/*.sv)

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(BUILD)/stamps/eco-src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	sed -i -e 's#"\(rtl\|model\|tb\)/#"$(ECO_SRC)/\1/#' $@

# the new RTL through the base's synthesis
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory ECO_SYNTHESIS=1 BUILD=$(ECO_BUILD) RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" synth

# the change on the base's final database, rerouting only the nets whose pins change
ECO_REPLAY_SCRIPTS := flow/eco_replay.tcl flow/route_layers.tcl flow/config.mk

$(BUILD)/stamps/eco-replay: $(BASE_RESULTS)/6_final.def $(ECO_REPLAY_SCRIPTS) | eco-base-check

eco-replay: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(BUILD)/stamps/eco-replay
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	BASE_ODB_FILE=$(BASE_RESULTS)/6_final.odb ECO_ODB_FILE=$@.new ECO_REPORTS=$(ECO_REPORTS) \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/eco_replay.tcl > $(ECO_REPORTS)/eco_replay.log 2>&1 \
	  || (tail -20 $(ECO_REPORTS)/eco_replay.log; false)
	@grep -e 'FLW-098[2368]' -e 'FLW-099[2]' -e 'DRT-0199' $(ECO_REPORTS)/eco_replay.log | cut -c1-400
	mv -f $@.new $@

$(eval $(call final_chain,$(ECO_VARIANT),$(ECO_HANDOFF)))

$(ECO_HANDOFF)/synth.v: $(ECO_SYNTH)
	@mkdir -p $(@D)
	cp $< $@

# 'make signoff' judges the ECO'd layout against the new RTL; signoff-base judges the base alone
SIGNOFF_NAME ?= chakwal_eco

signoff-base:
	$(MAKE) --no-print-directory signoff SIGNOFF_NAME=chakwal

ifeq ($(SIGNOFF_NAME),chakwal_eco)
SIGNOFF_HANDOFF := $(ECO_HANDOFF)

# sign-off's frozen check starts from the base's hand-off database
final: $(HANDOFF)/final.def $(HANDOFF)/final.odb

SCAN_NETLIST := $(ECO_RESULTS)/6_final.v
CHECK_RTL = $(ECO_SRC)/rtl/chakwal_pkg.sv $(filter-out %/chakwal_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
OWN_CHECKS += replay-final
BAD_CASES += replay-final-bad
endif

# the replay run of the new bench on the final netlist, and on the base's, where it must fail; the bench
# imports the RTL's package for its register addresses
REPLAY_NETLIST ?= $(ECO_RESULTS)/6_final.v

replay-final:
	$(call need,REPLAY_SIM,replay.mk)
	@mkdir -p $(CHECKS)/replay
	@test -f $(REPLAY_NETLIST) || { echo "replay: CANNOT RUN, no $(REPLAY_NETLIST)"; exit 2; }
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(ECO_SRC)/rtl/chakwal_pkg.sv $(REPLAY_NETLIST) $(ECO_SRC)/model/chakwal_model.sv \
	  $(ECO_SRC)/tb/chakwal_tb_pkg.sv $(ECO_SRC)/tb/chakwal_tb.sv > $(CHECKS)/replay/final.f
	@$(call REPLAY_SIM,$(CHECKS)/replay/final.f) > $(CHECKS)/replay/final.log 2>&1; status=$$?; \
	  grep -v -e '^ *Time:' -e '^\[INFO' $(CHECKS)/replay/final.log | tail -n 30; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(CHECKS)/replay/final.log

replay-final-bad:
	@$(CHECKS_MAKE) replay-final REPLAY_NETLIST=$(BASE_RESULTS)/6_final.v

# slack at the registers whose inputs the ECO rewires, on the base and the ECO'd layout, from each
# sign-off run's parasitics, one corner a session
ECO_PATH_REPORT := build/reports/eco_path_timing.txt
eco_path_libs_slow = $(SLOW_LIB_FILES)
eco_path_libs_fast = $(FAST_LIB_FILES)
eco_path_spef_slow = slow_1p08V_125C
eco_path_spef_fast = fast_1p32V_m40C

eco-path-timing:
	@mkdir -p $(dir $(ECO_PATH_REPORT))
	@rm -f $(ECO_PATH_REPORT)
	@for design in base:$(BASE_RESULTS):chakwal eco:$(ECO_RESULTS):chakwal_eco; do \
	  name=$${design%%:*}; rest=$${design#*:}; results=$${rest%%:*}; signoff_name=$${rest#*:}; \
	  for corner in slow fast; do \
	    spef=build/signoff/$$signoff_name/parasitics/$$( [ $$corner = slow ] && echo $(eco_path_spef_slow) || echo $(eco_path_spef_fast) ).spef; \
	    test -f $$spef || { echo "eco path timing: CANNOT RUN, no $$spef"; exit 2; }; \
	    libs="$$( [ $$corner = slow ] && echo '$(eco_path_libs_slow)' || echo '$(eco_path_libs_fast)' )"; \
	    echo "== $$name" >> $(ECO_PATH_REPORT); \
	    CORNER=$$corner MODE=func CORNER_LIBS="$$libs" ODB_FILE=$$results/6_final.odb SDC_FILE=$(FUNC_SDC) SPEF_FILE=$$spef \
	      $(OPENROAD_EXE) -exit scripts/eco_path_timing.tcl > $(ECO_PATH_REPORT).log 2>&1 || { tail -5 $(ECO_PATH_REPORT).log; exit 2; }; \
	    sed -n '/^corner /,$$p' $(ECO_PATH_REPORT).log | grep -v '^\[' >> $(ECO_PATH_REPORT); \
	  done; \
	done
	@cat $(ECO_PATH_REPORT)

# wire length by layer of every net whose wiring the ECO changed
ECO_WIRE_REPORT := build/reports/eco_wires.txt

eco-wires: $(HANDOFF)/final.def $(ECO_HANDOFF)/final.def
	@mkdir -p $(dir $(ECO_WIRE_REPORT))
	$(PYTHON) scripts/net_wire_lengths.py $^ > $(ECO_WIRE_REPORT)
	@tail -n 7 $(ECO_WIRE_REPORT)

# CI also runs the new bench on the new RTL, with the patch applied to a fresh copy
.PHONY: ci-eco
ci: ci-eco

ci-eco: $(ECO_SRC)/design.json
	$(SIGNOFF) run signoff/chakwal_eco.toml --only lock,design,bench --out $(CI_OUT)/eco

include tools/replay.mk

endif
