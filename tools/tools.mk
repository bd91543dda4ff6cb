export OPENROAD_EXE := /usr/local/bin/laypnr
export PNR_TOOL := laypnr
SYNTH_EXE := /usr/local/bin/gatesyn

$(SYNTH_NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) SYNTH_TOP=$(DESIGN_NAME) \
	  SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SRAM=$(SRAM) \
	  $(SYNTH_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@cat $(@D)/synth_cells.txt
include tools/four_state.mk tools/bist_fault.mk tools/scan_shift.mk
include tools/bench_counts.mk
include tools/equiv.mk
