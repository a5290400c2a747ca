# Clock step on the routed arrivals

# The tree step balances the leaf groups on estimated wires, with delay cells ahead of their clock
# gates. Where a group's routed sinks come out later than ECO_STEP_LATEST, this round takes out
# the delay cells that clock that group alone, nearest the gate first, as long as the group's
# earliest sink stays at or above the earliest sink of the chip. It routes only what it changed.
source $::env(FLOW_SCRIPTS)/eco_load.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_snapshot
set limit $::env(ECO_STEP_LATEST)

puts "eco_step: before the round"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# group the sinks by the clock gate above them
set arrivals [clock_sink_arrivals]
set chip_earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set groups [dict create]
dict for {name arrival} $arrivals {
  set driver [clock_net_driver [[$block findITerm $name] getNet]]
  for {set steps 0} {$steps < 40 && $driver ne ""} {incr steps} {
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      dict lappend groups [$driver getName] $arrival
      break
    }
    set input [$driver findITerm A]
    set driver [expr {$input eq "NULL" ? "" : [clock_net_driver [$input getNet]]}]
  }
}
puts [format "eco_step: %d leaf groups, earliest sink %.3f ns, limit %.3f ns" [dict size $groups] $chip_earliest $limit]

# choose the delay cells of each late group
remove_fillers
global_route -start_incremental
set removed 0
dict for {gate_name group} $groups {
  set late [tcl::mathfunc::max {*}$group]
  set early [tcl::mathfunc::min {*}$group]
  if {$late <= $limit} {
    continue
  }
  set net [[[$block findInst $gate_name] findITerm CLK] getNet]
  set saved 0.0
  set cells {}
  while {$late - $saved > $limit} {
    set cell [clock_net_driver $net]
    if {$cell eq "" || ![string match clock_delay_* [$cell getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    set delay [expr {[get_property [get_pins [$cell getName]/X] arrival_max_rise]
                     - [get_property [get_pins [$cell getName]/A] arrival_max_rise]}]
    if {$early - $saved - $delay < $chip_earliest} {
      break
    }
    lappend cells $cell
    set saved [expr {$saved + $delay}]
    set net [[$cell findITerm A] getNet]
  }
  puts [format "eco_step: gate %s, %d sinks from %.3f to %.3f ns, %d delay cells out (%.3f ns)" \
    $gate_name [llength $group] $early $late [llength $cells] $saved]
  foreach cell $cells {
    puts "eco_step:   [$cell getName] ([[$cell getMaster] getName])"
    clock_remove $cell
    incr removed
  }
}
puts "eco_step: $removed delay cells out"
puts "eco_step: after the step, before routing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

eco_route_changes eco_step route_step_drc.rpt unrouted_step.odb
