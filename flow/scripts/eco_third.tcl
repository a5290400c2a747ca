# Last repair round on the routed database

# The second round repairs on its extracted timing and then routes the nets that it changed, so
# that its own route can leave a pin just over a limit or an antenna: in run r014 one buffer
# drove 0.304 pF against 0.3, a hold delay cell left an SRAM input at 0.395 ns of slew at the
# fast corner against 0.38, and one net kept an antenna ratio of 559. This round times the
# second round's extracted result and mends only such pins.
source $::env(FLOW_SCRIPTS)/eco_load.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_snapshot

puts "eco3: before the round"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers
global_route -start_incremental

# Upsize the drivers of pins over a slew or capacitance limit, with the capacitance margin.
set_max_capacitance $::env(ECO3_MAX_CAPACITANCE) [current_design]
puts "eco3: [eco_upsize] drivers upsized"

# Buffer each SRAM input over its slew limit whose driver is a delay cell, which has no larger
# size.
set count 0
foreach name [eco_limit_pins] {
  set pin [get_pins $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1
      || ![string match sg13g2_dlygate* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name eco3_input_$count \
    -net_name eco3_input_${count}_net
  puts "eco3: $name buffered after its delay cell"
  incr count
}
puts "eco3: $count SRAM inputs buffered"

eco_legalize
lassign [eco_changes] cells changed nets
puts "eco3: [llength $cells] cells new, resized or moved, $changed nets changed, [llength $nets] nets to route"

# route the changed nets again
foreach name $nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set ::env(ECO_ANTENNA_ROUNDS) $::env(ECO3_ANTENNA_ROUNDS)
eco_route_and_write route3_drc.rpt unrouted3.odb eco3
puts "eco3: [check_antennas] antenna nets left"
