SIM_EXE ?= /usr/local/bin/poppy

# sources listed in $(1); the bench's replay run at the core clock's period
REPLAY_SIM = $(SIM_EXE) sim -f $(1) --top chakwal_tb -DFUNCTIONAL -nospecify --threads 4 +test=replay +seed=1 +period_ns=8.695

# The base's and the new RTL's synthesized netlists compared register by register: the points that differ
# are the logic that the ECO must change. The checker must find differences (exit 1); no difference
# or no answer fails.
ECO_DIFF_DIR := build/equiv/eco_diff

eco-diff: $(SYNTH_NETLIST) $(ECO_SYNTH) tools/equiv_pads.v
	rm -rf $(ECO_DIFF_DIR) && mkdir -p $(ECO_DIFF_DIR)/in
	cp $(SYNTH_NETLIST) $(ECO_DIFF_DIR)/in/base.v
	cp $(ECO_SYNTH) $(ECO_DIFF_DIR)/in/new.v
	cp tools/equiv_pads.v $(ECO_DIFF_DIR)/in/pads.v
	printf '%s\n' "input_paths:" \
	  "  - ['in/base.v', 'in/pads.v']" \
	  "  - ['in/new.v', 'in/pads.v']" \
	  "verilog_design1_top: $(DESIGN_NAME)" \
	  "verilog_design2_top: $(DESIGN_NAME)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: strict" \
	  "clock: $(EQUIV_CLOCKS)" \
	  "control_rule: off" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 300" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(ECO_DIFF_DIR)/job.yaml
	cd -P $(ECO_DIFF_DIR) && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -e 'Found difference for' -e 'points that differ' run.log | cut -c1-200; tail -n 1 run.log; test $$status -eq 1; }
