kind = "block"
kit = "ihp-sg13g2"

# deep-buffer derivative: about 20,000 logic cells planned, eight buffers of eight frames; ceiling twice that
cells = 40000

[limits]
# 2% per rail at 1.25 times the peak workload, judged at the workload's own power
ir_drop_pct = 1.6

# corners of the specification
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# drop and current density at the slow corner
[power]
corner = "slow_1p08V_125C"

# functional clocks
[[timing.clock]]
name = ["out_clk", "core_clk_div2*"]
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["core_clk*"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["sym_clk*"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["spi_sck*"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

# scan shift, 25 MHz on each clock pad
[[timing.clock]]
name = ["out_clk", "core_clk_div2*"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# functional port budgets
[[timing.port]]
name = ["sym_data*", "sym_valid"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["out_ready*"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

# tester budgets in scan shift, a quarter of the 40 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# board drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# full-rate input, every frame delivered whole
[[goal]]
figure = "bench_throughput_mbps"
min = 800.0

# tag word out within 22 core cycles of the header's last symbol
[[goal]]
figure = "bench_max_tag_latency_cycles"
max = 22.0

# outline of the deep-buffer derivative: the same pad columns set the height; the width is the wider of 52% core utilization and the two bank columns with their routing strips (planned about 2,654 x 3,320 um)
[[goal]]
figure = "die_area_um2"
max = 9300000.0
