# Repair round of the functional ECO

source $::env(FLOW_SCRIPTS)/eco_load.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_snapshot

puts "eco_repair: before the round"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers
global_route -start_incremental

# Hold every release cell and net as it is, so that the repairs size only new cells and buffer
# only new nets. The release registers that a copied cone drives stay free, because a buffer
# ahead of a held pin cannot be inserted.
set new_cells [dict create]
set in [open $::env(ECO_NEW_CELLS)]
foreach name [split [string trim [read $in]] \n] {
  dict set new_cells $name 1
}
close $in
proc is_new {inst} {
  return [dict exists $::new_cells [$inst getName]]
}
set free [dict create]
foreach inst [$block getInsts] {
  if {![is_new $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      dict set free [[$load getInst] getName] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![is_new $inst] && ![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || ![is_new $driver]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set free_release 0
foreach name [dict keys $free] {
  if {![dict exists $new_cells $name]} {
    incr free_release
  }
}
puts "eco_repair: [llength $held] release cells and [llength $held_nets] nets held,\
  $free_release release cells free, [dict size $new_cells] new cells"
report_checks -path_delay max -format end -group_path_count 10

# repair slew, capacitance, fanout and setup
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
puts "eco_repair: after setup"
report_worst_slack -max -digits 3

# Delay the test modes' hold misses, taking only real misses or pins of new cells, because the
# release's own pins already passed sign-off.
set misses $::env(ECO_WORK)/hold_misses.txt
set out [open $misses w]
set in [open $::env(ECO_SHIFT_HOLD)]
while {[gets $in line] >= 0} {
  lassign $line name slack
  set cell [regsub -all {\\} [file dirname $name] ""]
  if {$slack < 0.0 || [dict exists $new_cells [string map {[ \\[ ] \\]} $cell]]} {
    puts $out $line
  }
}
close $in
close $out
set ::env(ECO_SHIFT_HOLD) $misses
puts "eco_repair: [eco_shift_hold eco_change_hold] test mode hold delay cells"

# repair hold at both corners
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
puts "eco_repair: after the repairs, before routing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
eco_route_changes eco_repair route_repair_drc.rpt unrouted_repair.odb
