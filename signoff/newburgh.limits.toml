# Newburgh-RFP chip, from the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# planned size: the requirements' estimate of about 31,000 cells
cells = 31000

# corners of the targets, typical for power
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
# 2% at 1.25 times full-load power is 1.6% at full load, since static drop is linear in current
ir_drop_pct = 1.6

[timing]
# every crossing lands within one core clock period
max_delay_ns = 10.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift on the core clock pad
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# scan capture on the core clock pad, at the shift rate
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# forwarded input clock
[[timing.clock]]
name = "in_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# forwarded output clock
[[timing.clock]]
name = "out_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# SPI
[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# input port against in_clk
[[timing.port]]
name = "in_data*"
modes = ["func", "bist"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = "in_valid"
modes = ["func", "bist"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = "in_frame"
modes = ["func", "bist"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = "in_ramp"
modes = ["func", "bist"]
input_ns = [1.0, 4.5]

# output port against out_clk, board load 8 pF
[[timing.port]]
name = "out_data*"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]
load_ff = 8000

[[timing.port]]
name = "out_valid"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]
load_ff = 8000

[[timing.port]]
name = "out_first"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]
load_ff = 8000

[[timing.port]]
name = "out_clk"
modes = ["func", "bist"]
load_ff = 8000

# SPI against spi_sck
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_csn"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 22.0]

# full load sets power and static drop
[power]
mode = "func"
workload = "test=full_load"
from_ns = "full_load_from_ns"
to_ns = "full_load_to_ns"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# one sample every two core cycles
[[goal]]
figure = "bench_cycles_per_sample"
max = 2.0

# outline from 52% core utilization, fixed at RTL freeze: a 3,460 um square die
[[goal]]
figure = "die_area_um2"
max = 11971600
