# Repair round on the routed database

source $::env(FLOW_SCRIPTS)/eco_load.tcl

# Record every net's pins and every cell's place, so that only what the round changes is
# legalised again and counted.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The clock session's delay cells stand over others, so they are legalised as new cells.
set in [open $::env(ECO_NEW_CELLS)]
foreach name [split [string trim [read $in]] \n] {
  dict unset cells_before $name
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

# Delay each register pin that misses hold in shift, stepping down to a shorter delay where setup
# would break.
set hold_pins [dict create]
set in [open $::env(ECO_SHIFT_HOLD)]
while {[gets $in line] >= 0} {
  lassign $line name slack
  dict set hold_pins $name $slack
}
close $in
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set count 0
dict for {name slack} $hold_pins {
  set cell [string map {[ \\[ ] \\]} [file dirname $name]]
  set pin [get_pins $cell/[file tail $name]]
  set index [expr {$slack < -0.1 ? 0 : 1}]
  set buffer eco_hold_$count
  insert_buffer -buffer_cell [lindex $delay_cells $index] -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net
  while {[get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN) && $index < [llength $delay_cells] - 1} {
    incr index
    replace_cell $buffer [lindex $delay_cells $index]
  }
  incr count
}
puts "eco: $count shift hold delay cells"

# repair hold at both corners
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
puts "eco: after the repairs, before routing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# legalise the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# count the cells and nets that changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr moved
  }
}
set changed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net])} {
    incr changed
  }
}
puts "eco: $moved cells new, resized or moved, $changed nets changed"

# Unroute every net and route the whole design again, globally and then in detail. The clock
# session's new nets carry no route guide, which an incremental global route did not add, and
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
set route_args [list -output_drc $::env(ECO_WORK)/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# repair antennas in the same session, as the route stage does
set round 0
while {[check_antennas] && $round < $::env(ECO_ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}

# fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# write the database, then fail on any net left unrouted
write_db $::env(ECO_OUTPUT)
if {![design_is_routed -verbose]} {
  file rename -force $::env(ECO_OUTPUT) $::env(ECO_WORK)/unrouted.odb
  error "eco: unrouted nets left"
}
