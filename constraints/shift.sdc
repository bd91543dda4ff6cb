# 25 MHz on every clock pad
set core_period 40.0
set sym_period 40.0
set spi_period 40.0
set east_divided 0

source constraints/clocks.sdc

# Test mode puts every register on a pad clock and takes every reset from
# rst_n. scan_en stays free, so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# The tester drives all three clock pads in phase from one clock, so the
# paths between core_clk, sym_clk and spi_sck are one-cycle paths in capture
# and take no crossing exception here. Their hold is checked and repaired.
source constraints/board.sdc
source constraints/banks.sdc
source constraints/scan.sdc
source constraints/reset.sdc
