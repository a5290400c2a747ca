# Functional mode

# Hold the test pins at their operating values, because both are static
# outside scan and would otherwise switch the clock muxes and clock gates.
# The flow's own constraints leave scan_en free, so that repair also sees
# the shift paths into every scan input.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::flow_scan_paths]} {
  set_case_analysis 0 [get_ports scan_en]
}

# define the core clock
create_clock -name clk -period 10.0 [get_ports clk]

# The receiver times out_* from the out_clk pin, so the forwarded clock is
# created on the port itself and its latency includes both pads.
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 1 [get_ports out_clk]

# define the readout clock, any phase to clk
create_clock -name in_clk -period 10.0 [get_ports in_clk]

# define the SPI clock
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

# set the clock uncertainty
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold every net to the kit's fanout limit of 8, which the resizer reads only from the
# constraints.
set_max_fanout 8 [current_design]

# model the board at the pads
set_input_transition 1.0 [all_inputs]
set_load 8.0 [all_outputs]

# time the input port at the in_clk pin
set sample_ports [get_ports {in_data[*] in_valid in_frame in_ramp}]
set_input_delay -clock in_clk -max 4.5 $sample_ports
set_input_delay -clock in_clk -min 1.0 $sample_ports

# Every out_* data path needs about 0.5 ns (fast) to 1.1 ns (slow) of added
# delay for hold at the out_clk pin, because the pad's rise arc on out_clk is
# slower than its fall arc on data. The 4.0 ns setup budget leaves room for it.
set record_ports [get_ports {out_data[*] out_valid out_first}]
set_output_delay -clock out_clk -max 4.0 $record_ports
set_output_delay -clock out_clk -min 0.0 $record_ports

# time the SPI port against spi_sck
set_input_delay -clock spi_sck -max 20.0 [get_ports {spi_csn spi_mosi}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_csn spi_mosi}]
set_output_delay -clock spi_sck -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# The FIFO pointers and the lost-sample count cross through two-flop
# synchronizers, and a FIFO word is read only once the write pointer has
# passed it. Bound the skew between bits to one clk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks in_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks in_clk] -to [get_clocks clk]

# The read pointer crosses back through a synchronizer, and the soft input
# reset reaches the in_clk reset synchronizer asynchronously.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks in_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks in_clk]

# SPI requests cross as synchronized toggles, and the shift registers they
# qualify stand still until the next transfer.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# The read acknowledge crosses through a synchronizer, and the read hold
# register is loaded into the shift register only after that acknowledge.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# rst_n asserts asynchronously and is released through a synchronizer in
# each clock domain, or with spi_sck stopped in the SPI slave.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
