# decoupling capacitance and leakage of the decap cells in a layout
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
DECAP_PDK ?= $(PDK_ROOT)/ihp-sg13g2
DECAP_DEF ?= $(SIGNOFF_HANDOFF)/final.def
DECAP_REPORTS ?= build/reports/$(PRODUCT)
DECAP_REPORT := $(DECAP_REPORTS)/decap_figures.txt
DECAP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

GOOD_CASES += decap-figures-case
BAD_CASES += decap-figures-bad

.PHONY: decap-figures decap-figures-case decap-figures-bad

# the decks and simulator logs stay beside the report
decap-figures:
	@rm -f $(DECAP_REPORT)
	$(PYTHON) scripts/decap_figures.py --def $(DECAP_DEF) --pdk $(DECAP_PDK) \
	  --work $(DECAP_REPORTS)/decap --report $(DECAP_REPORT)

decap-figures-case:
	@$(DECAP_MAKE) decap-figures DECAP_DEF=tests/cases/decap/two_decaps.def DECAP_REPORTS=build/reports/decap_case
	grep -q '^decap total  *2 ' build/reports/decap_case/decap_figures.txt

decap-figures-bad:
	$(DECAP_MAKE) decap-figures DECAP_DEF=tests/cases/decap/two_decaps.def DECAP_REPORTS=build/reports/decap_bad \
	  DECAP_PDK=build/reports/decap_bad/no_kit
