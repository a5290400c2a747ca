# Scan shift mode

# Select clk at the in_clk and spi_sck root muxes, bypass the reset
# synchronizers and open every clock gate, as the tester does for shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# and strobes every output 20 ns before the next one. Scan data enters on
# in_data[3:0] and leaves on out_data[3:0], and the rest are held steady.
set tester_inputs [get_ports {in_data[*] in_valid in_frame in_ramp spi_csn spi_mosi}]
set_input_delay -clock clk -max 25.0 $tester_inputs
set_input_delay -clock clk -min 20.0 $tester_inputs

set tester_outputs [get_ports {out_data[*] out_valid out_first spi_miso}]
set_output_delay -clock clk -max 20.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs

# Cut hold from registers to the functional input of every scan flop,
# because scan_en selects the scan input for the whole shift. The in_clk and
# spi_sck root branches carry clk only in test mode, so functional paths
# between them and the core tree get no hold repair in operation. Ports keep
# their hold check. Before scan insertion there is no scan flop to cut.
set functional_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *] -filter "lib_pin_name == D"]
if {[llength $functional_pins]} {
  set_false_path -hold -from [all_registers] -to $functional_pins
}

# rst_n drives every asynchronous reset directly in test mode, and the
# tester keeps it high through the shift.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
