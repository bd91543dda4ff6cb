set sym_period 10.0
set spi_period 100.0
set east_divided 1

source constraints/clocks.sdc

# test_mode and scan_en are held low in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/board.sdc
source constraints/banks.sdc
source constraints/west.sdc
source constraints/east.sdc
source constraints/spi.sdc
source constraints/reset.sdc
source constraints/crossings.sdc
