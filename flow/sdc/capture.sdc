# Scan capture mode

# Between two shifts the tester drops scan_en for one capture cycle and
# keeps test_mode at 1. The in_clk and spi_sck roots still select clk, the
# reset synchronizers are still bypassed, and the clock gates follow their
# functional enables, since their test enable is scan_en. Every scan flop
# takes its functional input, so paths that cross between clk, in_clk and
# spi_sck in operation are timed here as paths of clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# define the core clock at the shift rate
create_clock -name clk -period 50.0 [get_ports clk]

# forward it on out_clk
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 1 [get_ports out_clk]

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

# model the board at the pads
set_input_transition 1.0 [all_inputs]
set_load 8.0 [all_outputs]

# The tester drives every input 20 to 25 ns after the clk edge at the pin
# and strobes every output 20 ns before the next one, as in shift.
set tester_inputs [get_ports {in_data[*] in_valid in_frame in_ramp spi_csn spi_mosi}]
set_input_delay -clock clk -max 25.0 $tester_inputs
set_input_delay -clock clk -min 20.0 $tester_inputs

set tester_outputs [get_ports {out_data[*] out_valid out_first spi_miso}]
set_output_delay -clock clk -max 20.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs

# rst_n drives every asynchronous reset directly in test mode, and the
# tester keeps it high through shift and capture.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
