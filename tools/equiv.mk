# equivalence of the placed netlist with the RTL, proved as a chain of two jobs
EQUIV_EXE := /usr/local/bin/eqcheck
EQUIV_DIR := build/equiv$(PRODUCT:chakwal%=%)
EQUIV_SYNTH := $(EQUIV_DIR)/synth
EQUIV_PLACE := $(EQUIV_DIR)/place
EQUIV_ODB ?= $(RESULTS)/3_place.odb
EQUIV_CLOCKS := [core_clk, sym_clk, spi_sck]

empty :=
space := $(empty) $(empty)
comma := ,

# The checker keeps Liberty pads as boxes, and a box output is free, so the reset and the
# scan constants would stop at the ring. Both sides of each job read tools/equiv_pads.v
# instead, and the pad Liberty is given to the reference writer alone.
EQUIV_LIBS := $(realpath $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib)
EQUIV_REF_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# build may be a symbolic link, which the checker refuses, so each job runs in the physical folder
run_equiv = cd -P $(1) && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -n 3 run.log; exit $$status; }

.PHONY: equiv equiv-synth equiv-place
equiv: equiv-place

# reference, netlist and stages of one synthesis run
# The stages instantiate the pads as well, so each gets the pad models. Hints only guide the
# search and are not believed.
$(EQUIV_SYNTH)/in/net.v: $(SYNTH_NETLIST) $(RTL_FILES) tools/equiv_pads.v
	rm -rf $(@D) && mkdir -p $(@D)/stages
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_REF_LIBS)) --all-boxes \
	  --findings $(@D)/findings.txt $(addprefix -D,$(RTL_DEFINES)) -o $(@D)/ref.v $(RTL_FILES)
	cp tools/equiv_pads.v $(@D)/pads.v
	for stage in $(dir $(SYNTH_NETLIST))stages/*; do \
	  case $$stage in \
	    *.v) cat $$stage $(@D)/pads.v > $(@D)/stages/$${stage##*/} ;; \
	    *) cp -r $$stage $(@D)/stages/ ;; \
	  esac; \
	done
	cp $(SYNTH_NETLIST) $@

# RTL against the synthesized netlist, from the chip reset
# Synthesis stores the register bits that reset to 1 as the complement in a clearing flop,
# so they do not pair by name and the registers are left free. Every RTL register is cleared
# by rst_n, and the specification defines the chip only from that reset.
equiv-synth: $(EQUIV_SYNTH)/in/net.v
	printf '%s\n' "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes', 'in/pads.v']" \
	  "  - ['in/net.v', 'in/ref.v.boxes', 'in/pads.v']" \
	  "verilog_design1_top: $(DESIGN_NAME)" \
	  "verilog_design2_top: $(DESIGN_NAME)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: reset" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 1" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(EQUIV_CLOCKS)" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 600" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(EQUIV_SYNTH)/job.yaml
	$(call run_equiv,$(EQUIV_SYNTH))

# the placed netlist without bond pads, which have no function, and with the scan-in latches read as
# buffers, since with scan_en low they drive only deselected scan data pins
$(EQUIV_PLACE)/in/placed.v: $(EQUIV_ODB) scripts/write_netlist.tcl scripts/equiv_netlist.py
	@mkdir -p $(@D)
	ODB_FILE=$(abspath $<) NETLIST_FILE=$(abspath $(EQUIV_PLACE))/placed_layout.v $(OPENROAD_EXE) -exit scripts/write_netlist.tcl \
	  > $(EQUIV_PLACE)/write_netlist.log 2>&1
	$(PYTHON) scripts/equiv_netlist.py $(EQUIV_PLACE)/placed_layout.v $@

# the netlist of the first job against the placed netlist, register by register, with scan off
equiv-place: equiv-synth $(EQUIV_PLACE)/in/placed.v
	cp $(EQUIV_SYNTH)/in/net.v $(EQUIV_PLACE)/in/synth.v
	cp tools/equiv_pads.v $(EQUIV_PLACE)/in/pads.v
	printf '%s\n' "input_paths:" \
	  "  - ['in/synth.v', 'in/pads.v']" \
	  "  - ['in/placed.v', 'in/pads.v']" \
	  "verilog_design1_top: $(DESIGN_NAME)" \
	  "verilog_design2_top: $(DESIGN_NAME)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: strict" \
	  "clock: $(EQUIV_CLOCKS)" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 300" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(EQUIV_PLACE)/job.yaml
	$(call run_equiv,$(EQUIV_PLACE))
