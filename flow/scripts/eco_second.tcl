# Second repair round on the routed database

# The first round routes the whole design again, which moves wires, the clock's too, after its
# repairs: in run r008 that left one hold miss of -0.093 ns at a macro data pin, 38 slew and 5
# capacitance misses. This round times the first round's extracted result, repairs slew,
# capacitance and hold (shift's too) with the setup margin kept, and routes again only the nets
# that it changed.
source $::env(FLOW_SCRIPTS)/eco_load.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_snapshot

puts "eco2: before the round"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers
global_route -start_incremental

# Repair setup by sizing alone while every net still has its extracted parasitics. A new buffer
# would be timed on the placement estimate. In run r013 the first round's reroute left one path
# at -0.115 ns, a sg13g2_nor3_1 driving 0.067 pF, and this round did not look at setup.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp
puts "eco2: after setup sizing"
report_worst_slack -max -digits 3

# Bring the muxed registers' shift clock forward, buffer the SRAM outputs over their load margin,
# upsize the drivers of pins over a slew or capacitance limit, delay the SRAM inputs short of
# their hold margin, then repair hold at both corners with the setup margin kept.
puts "eco2: [eco_shift_trim] shift delay cells shorter"
puts "eco2: [eco_macro_outputs $::env(ECO_MACRO_LOAD) eco2_output] SRAM outputs buffered"
puts "eco2: [eco_upsize] drivers upsized"
# SRAM inputs short of the hold margin get a delay cell first, on the extracted timing
puts "eco2: [eco_macro_hold $::env(ECO_MACRO_HOLD_MARGIN) eco2_macro_hold] SRAM input delay cells"
puts "eco2: [eco_shift_hold eco2_hold] shift hold delay cells"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
puts "eco2: after the repairs, before routing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

eco_route_changes eco2 route2_drc.rpt unrouted2.odb
