# modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

# SPI output on the same 16 mA pad and board as out_*
[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
load_ff = 8000

# tester timing in scan shift and capture, against the clk pin
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [20.0, 25.0]
output_ns = [0.0, 20.0]
load_ff = 8000

# output pads drive the board
[[timing.macro_pin]]
name = ["u_pad_out_*.u_cell/pad", "u_pad_spi_miso.u_cell/pad"]
reason = "The 16 mA pad's Liberty limits its pad pin to 2.1 pF, below the 8 pF board load, while its delay tables reach 15 pF."

# two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_input_unit.u_fifo.write_gray", "u_core.u_input_unit.u_fifo.write_pointer[3]", "u_core.u_input_unit.u_fifo.read_gray", "u_core.u_input_unit.lost_gray"]
reason = "the FIFO pointers and the lost-sample count are Gray coded, and synthesis merges the top Gray bit of the write pointer with the equal binary bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.read_request", "u_core.u_spi_slave.write_request", "u_core.u_spi_slave.read_acknowledge"]
reason = "the SPI requests and the read acknowledge are toggles that change once per transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_input_unit.write_active"]
reason = "write_active rises once after the in_clk side leaves reset and tells the clk side that the FIFO write side runs"

# data held stable behind a synchronized qualifier
[[crossing]]
scheme = "qualified"
from = ["u_core.u_input_unit.u_fifo.memory"]
to = ["u_core.u_input_unit.u_fifo.read_data"]
reason = "a FIFO slot is copied to the head register only after the synchronized write pointer has passed it, and is not written again until the read pointer frees it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.shift_address", "u_core.u_spi_slave.shift_data"]
to = ["u_core.u_spi_slave.register_address", "u_core.u_spi_slave.register_write_data"]
reason = "the address moves only at SPI edges 1 to 7 and the data at edges 16 to 31, and clk samples them on the synchronized request toggle, which comes after the last of those edges"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.read_hold"]
to = ["u_core.u_spi_slave.shift_out"]
reason = "the shift register loads the read hold register at SPI edge 15 only when the synchronized acknowledge shows that clk has written it for this request"

# soft input reset into the in_clk side
[[crossing]]
scheme = "reset"
from = ["u_core.u_registers.input_reset"]
reason = "the soft input reset asserts the in_clk reset synchronizer asynchronously and is released through its two flops"

# chip reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.edge_count", "u_core.u_spi_slave.shift_out", "u_core.u_spi_slave.read_request", "u_core.u_spi_slave.write_request"]
modes = ["func", "bist"]
reason = "the SPI slave takes rst_n directly, and rst_n is released while spi_csn is high and spi_sck is low, which leaves no spi_sck edge near the release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts every clk and in_clk register at once and is released through the two-flop reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers so that the tester drives every reset from rst_n, which it holds high through shift and capture"

# scan chains stitched in the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]"]
stage = "layout"
reason = "scan flops and the four chains from in_data[3:0] to out_data[3:0] are added after synthesis, and in operation every scan flop takes its functional input and out_data[3:0] carries the formatter's word through the scan-out muxes u_scan_out_mux_0 to 3"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "a chain that passes from one root clock branch to another goes through a lockup latch clocked by the launching branch, which holds its bit for the half period that the skew between branches needs"
