# The register paths between core_clk and the asynchronous sym_clk and
# spi_sck are the FIFO pointers and words, the SPI request and answer toggles
# with the data they hold stable, and the receive reset into the symbol reset
# synchronizer. Each is bounded to one core_clk period, the shorter one, so
# the bits of a Gray pointer reach their synchronizers within one cycle of
# each other. Hold is cut because the receiving side waits for a
# synchronizer in operation. The shift mode, where the clock pads run in
# phase, leaves this file out.
set foreign_registers [all_registers -clock {sym_clk spi_sck}]
set core_registers [all_registers -clock core_clk]
set_max_delay -ignore_clock_latency -from $foreign_registers -to $core_registers $core_period
set_max_delay -ignore_clock_latency -from $core_registers -to $foreign_registers $core_period
set_false_path -hold -from $foreign_registers -to $core_registers
set_false_path -hold -from $core_registers -to $foreign_registers
