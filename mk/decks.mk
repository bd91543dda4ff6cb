# rule decks that sign-off leaves out, run on a copy of the hand-off layout in the background
DECKS := build/decks$(PRODUCT:chakwal%=%)
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
DECK_LAYOUT := $(DECKS)/layout
ANTENNA_GDS ?= $(DECK_LAYOUT)/final.gds
ANTENNA_TOP ?= chakwal
ANTENNA_NAME ?= chakwal

.PHONY: deck-layout extra-rules strict-antenna strict-antenna-bad kit-antenna-case

deck-layout: $(SIGNOFF_HANDOFF)/synth.v $(SIGNOFF_HANDOFF)/final.odb $(SIGNOFF_HANDOFF)/final.gds
	@mkdir -p $(DECK_LAYOUT)
	cp $^ $(DECK_LAYOUT)/
	@sha256sum $(DECK_LAYOUT)/final.gds

# the kit's extra DRC rules, which a release of this size leaves out, as a sign-off run of its own
$(DECKS)/chakwal_extra_rules.toml: signoff/$(SIGNOFF_NAME).toml
	@mkdir -p $(@D)
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's|"$(SIGNOFF_HANDOFF)/|"$(DECK_LAYOUT)/|' $< > $@
	grep -q '^extra_rules = true' $@

extra-rules: $(DECKS)/chakwal_extra_rules.toml
	$(SIGNOFF) run $< --only drc --out $(DECKS)/extra_rules > $(DECKS)/extra_rules.log 2>&1; \
	  status=$$?; grep -e '^FAIL' -e '^PASS' -e '^SIGNOFF' $(DECKS)/extra_rules.log; exit $$status

# The kit's antenna deck counts a diode that only a higher metal joins. This copy counts a diode on
# a layer's ratio only if the net reaches it by that layer, and counts no diode in the final sum.
$(DECKS)/strict_antenna.drc: $(KIT_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4

# the whole layout takes about half an hour
ANTENNA_DECK ?= $(DECKS)/strict_antenna.drc

strict-antenna: $(DECKS)/strict_antenna.drc
	@test -f $(ANTENNA_GDS) || { echo "antenna: CANNOT RUN, no $(ANTENNA_GDS)"; exit 2; }
	klayout -b -r $(ANTENNA_DECK) -rd input=$(CURDIR)/$(ANTENNA_GDS) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(CURDIR)/$(DECKS)/$(ANTENNA_NAME).lyrdb > $(DECKS)/$(ANTENNA_NAME).log 2>&1 \
	  || { tail -5 $(DECKS)/$(ANTENNA_NAME).log; exit 2; }
	$(PYTHON) scripts/count_markers.py $(DECKS)/$(ANTENNA_NAME).lyrdb

# a gate on a Metal2 plate whose diode only Metal3 joins: the kit's deck passes it, the strict one must not
$(DECKS)/cases/long_metal2.gds: tests/cases/antenna/long_metal2.py
	@mkdir -p $(@D)
	$(PYTHON) $< $@

ANTENNA_CASE = ANTENNA_GDS=$(DECKS)/cases/long_metal2.gds ANTENNA_TOP=antenna_case

strict-antenna-bad: $(DECKS)/cases/long_metal2.gds $(DECKS)/strict_antenna.drc
	@$(CHECKS_MAKE) strict-antenna $(ANTENNA_CASE) ANTENNA_NAME=strict_case

kit-antenna-case: $(DECKS)/cases/long_metal2.gds
	@$(CHECKS_MAKE) strict-antenna $(ANTENNA_CASE) ANTENNA_NAME=kit_case ANTENNA_DECK=$(KIT_DECKS)/antenna.drc

# TopMetal2 supply wires against the kit's wide-line spacing TM2.bR, which neither sign-off's DRC nor the
# kit's deck as installed reports; a bad case is the layout of a commit before the ring's 5 um spacing
WIDE_SPACING_ODB ?= $(SIGNOFF_HANDOFF)/final.odb

.PHONY: wide-spacing
wide-spacing:
	@test -f $(WIDE_SPACING_ODB) || { echo "wide spacing: CANNOT RUN, no $(WIDE_SPACING_ODB)"; exit 2; }
	@mkdir -p $(DECKS)
	ODB_FILE=$(WIDE_SPACING_ODB) openroad -no_init -no_splash -exit scripts/check_wide_spacing.tcl \
	  > $(DECKS)/wide_spacing.log 2>&1; status=$$?; grep -e '^under' -e '^wide spacing' $(DECKS)/wide_spacing.log; \
	  grep -q '^wide spacing: PASS' $(DECKS)/wide_spacing.log || { test $$status -ne 0 || status=2; }; exit $$status
