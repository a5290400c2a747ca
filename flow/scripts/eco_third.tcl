# Last repair round on the routed database

# The second round routes the nets that it changed after its repairs, so its own route can leave
# a pin just over a limit, or an antenna. This round mends only such pins on the second round's
# extracted result. It keeps no capacitance margin, because a 5% margin on the whole design flags
# 209 drivers whose own Liberty limits lie well above 0.3 pF.
source $::env(FLOW_SCRIPTS)/eco_load.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_snapshot

puts "eco3: before the round"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers
global_route -start_incremental

# upsize the drivers of pins over a slew or capacitance limit
puts "eco3: [eco_upsize] drivers upsized"

# Buffer each SRAM input still over its slew limit beside its pin, because its driver can already
# be the largest size (a sg13g2_buf_16 wire repeater).
set count 0
foreach name [eco_limit_pins] {
  set pin [get_pins $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [eco_macro_pin_place $iterm] \
    -buffer_name eco3_input_$count -net_name eco3_input_${count}_net
  puts "eco3: $name buffered beside its pin"
  incr count
}
puts "eco3: $count SRAM inputs buffered"

set ::env(ECO_ANTENNA_ROUNDS) $::env(ECO3_ANTENNA_ROUNDS)
eco_route_changes eco3 route3_drc.rpt unrouted3.odb
puts "eco3: [check_antennas] antenna nets left"
