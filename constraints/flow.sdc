# The layout is built for the fast grade; the standard grade re-times the same database.
set core_period 6.956
set sym_period 10.0
set spi_period 100.0
set east_divided 1

source constraints/clocks.sdc

# test_mode stays free, so that the flow also times the test paths, but the east
# clock mux is held on its functional input. With both inputs open, the
# divided clock's latency is traced through the test input, one divider delay
# early. The test input is timed in the shift mode.
set_case_analysis 0 [get_pins u_core.u_out_port.u_clock_mux.u_mux/S]

source constraints/board.sdc
source constraints/banks.sdc
source constraints/west.sdc
source constraints/east.sdc
source constraints/spi.sdc
source constraints/reset.sdc
source constraints/test.sdc
source constraints/crossings.sdc
