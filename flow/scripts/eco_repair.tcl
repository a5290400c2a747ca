# Repair round on the routed database

source $::env(FLOW_SCRIPTS)/eco_load.tcl

source $::env(FLOW_SCRIPTS)/eco_common.tcl

# Record every net's pins and every cell's place, so that only what the round changes is
# legalised again and counted.
eco_snapshot

# The clock session's delay cells stand over others, so they are legalised as new cells.
set in [open $::env(ECO_NEW_CELLS)]
foreach name [split [string trim [read $in]] \n] {
  dict unset ::cells_before $name
}
close $in

puts "eco: before the round"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# open the rows
remove_fillers

# Repair slew, capacitance and setup on the routed parasitics. Nets that change lose theirs and
# are timed with the placement estimate.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
report_worst_slack -max -digits 3

# Delay each SRAM input short of the hold margin beside its pin, because the SRAM clock pins lead
# the registers by only CLOCK_MACRO_LEAD. Then delay each register pin that misses hold in shift
# or capture.
puts "eco: [eco_macro_hold $::env(ECO_MACRO_HOLD_MARGIN) eco_macro_hold] SRAM input delay cells"
puts "eco: [eco_shift_hold eco_hold] test mode hold delay cells"

# repair hold at both corners
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
puts "eco: after the repairs, before routing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# legalise the new and resized cells only, and count the cells and nets that changed
eco_legalize
lassign [eco_changes] cells changed
puts "eco: [llength $cells] cells new, resized or moved, $changed nets changed"

# Unroute every net and route the whole design again, globally and then in detail. The clock
# session's new nets carry no route guide, which an incremental global route does not add, and
# in a fresh session the router reads some stored paths at the SRAM pins back as diagonal wires
# and stops (DRT-1010).
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# route in detail with antenna repair in the same session, as the route stage does, fill the
# rows again and write the database
eco_route_and_write route_drc.rpt unrouted.odb eco
