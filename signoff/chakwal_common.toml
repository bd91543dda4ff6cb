# Power, drop and current density take the workload's activity over its 192 frames of full-rate traffic alone,
# from the capture of the first stored frame's first symbol to that of the last frame's last symbol, so the
# set-up before lock and the drain and counter reads after it do not dilute the average.
[power]
workload = "test=workload,seed=1"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the 10 pF board load lies above the output pads' Liberty limit but inside their tables
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "g_pad_out_data*.u_pad/pad", "u_pad_out_valid/pad", "u_pad_out_sof/pad", "u_pad_out_err/pad", "g_pad_out_stream*.u_pad/pad", "u_pad_spi_miso/pad"]
reason = "the 10 pF board load is above the output pads' Liberty limit (2.6 pF slow, 4.5 pF typical, 9.7 pF fast) but inside their tables, which reach 30 pF"

# out_ready arrives 8.0 ns after out_clk leaves its pad, so the first ready stage takes its clock
# through delay cells placed after the tree, for setup; the second stage is clocked in step
[[timing.offset]]
name = ["u_core.u_out_port.ready_capture*"]
reason = "the ready capture registers take their clock through two or three delay cells placed after the tree, for setup against out_ready at 13.912 ns; test mode blocks the pads ahead of them, and the second ready stage, clocked in step with the port's other registers, feeds the arbiter"

# The banks' Liberty gives the read-data load limit as 6.4e-14 pF, which no wire can meet, so these
# pins are held to the limit that the constraints set on them.
[[timing.macro_pin]]
name = ["u_core.u_frame_buffer.g_bank*.u_bank.u_sram/A_DOUT*"]
reason = "the banks' Liberty states the 64 fF read-data load limit in the wrong unit (6.4e-14 pF), which no wire meets"

# asynchronous inputs and crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "rst_n may rise only while spi_cs_n is high, when spi_sck is stopped, so the SPI registers leave reset with no clock edge near"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, released through the core_clk and sym_clk reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every register takes rst_n through the reset bypass, and the tester holds it inactive while it shifts and captures"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
modes = ["func"]
reason = "static pins, held low in operation and by case analysis in this mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_capture.write_gray"]
reason = "FIFO write pointer, Gray coded, into two-stage synchronizers on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_capture.read_gray"]
reason = "FIFO read pointer, Gray coded, into two-stage synchronizers on sym_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_capture.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reg_file.rx_reset"]
reason = "receive reset from the register file into the sym_clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request"]
reason = "SPI request toggle into a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.write", "u_core.u_spi.address", "u_core.u_spi.write_data"]
reason = "command, address and write data, held by the SPI logic until the synchronized request toggle has taken them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_file.spi_done"]
reason = "answer toggle into a two-stage synchronizer on spi_sck"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.spi_read_data"]
reason = "read data, held by the core and loaded only once the synchronized answer toggle matches the request"

# scan
[[allow]]
what = "latch"
names = ["scan_in_latch_*"]
reason = "scan-in lockup latches: each is open while its chain head's clock is high and holds the scan input past the head's rising edge, so the head needs no hold delay; they feed only the heads' scan data pins, which scan_en = 0 deselects in operation"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan flops, chains and scan_en tree are added in the floorplan and placement steps, after synthesis; with scan_en and test_mode low the scan flops take D and the output muxes pass the functional data"

[[crossing]]
scheme = "other"
from = ["sym_data"]
to = ["scan_in_latch_*"]
modes = ["func"]
reason = "scan-in latches: in operation scan_en = 0 deselects the scan data pins of the chain heads, which are all that the latches drive, so what they take from the symbol inputs reaches no register"

[[crossing]]
scheme = "other"
from = ["sym_data"]
to = ["scan_in_latch_*"]
modes = ["shift"]
reason = "in test mode the tester drives all three clock pads in phase at 25 MHz and changes the scan inputs inside the shift mode's input window after the rising edge; each latch is open while its head's clock is high and holds the bit past the head's edge, and the shift mode times both steps"

[[crossing]]
scheme = "other"
from = ["u_core.u_rx_capture.*", "u_core.u_spi.*"]
to = ["out_data"]
modes = ["shift"]
reason = "the sym_clk and spi_sck scan chains end on out_data through the test_mode mux; in test mode the tester drives all three clock pads in phase from one 25 MHz clock, so these are one-cycle paths, which the shift mode times for setup and hold"

# BIST with one stuck cell, in the first bank and in a middle one
[[extra_bench]]
top = "faulty_bank_tb"
files = ["tests/extra_bench/faulty_bank_sram.sv", "tests/extra_bench/faulty_bank_tb.sv"]
inc = ["tests/common"]
plusargs = ["+fault_bank=0 +fault_address=0a5 +fault_bit=17 +fault_value=1", "+fault_bank=5 +fault_address=1ff +fault_bit=63 +fault_value=0"]
timescale = "1ns/1ps"
