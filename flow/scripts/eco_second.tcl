# Second repair round on the routed database

# The first round routes the whole design again after its repairs, which moves wires (the clock's
# too) and can leave hold, slew and capacitance misses. This round repairs them on the first
# round's extracted result and routes again only the nets that it changed.
source $::env(FLOW_SCRIPTS)/eco_load.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_snapshot

puts "eco2: before the round"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers
global_route -start_incremental

# Repair setup by sizing alone while every net still has its extracted parasitics, because a new
# buffer would be timed on the placement estimate. The first round's reroute can leave a setup
# miss, such as a sg13g2_nor3_1 driving 0.067 pF.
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
