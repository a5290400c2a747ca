# Clock balance on the routed database

source $::env(FLOW_SCRIPTS)/eco_load.tcl

# note the cells before balancing
set cells_before {}
foreach inst [$block getInsts] {
  lappend cells_before [$inst getName]
}

# Split any clock net still over the fanout or spread limit, and balance the leaf trees again on
# the routed arrivals. The tree builder's estimate missed them by -0.23 to +0.37 ns, because the
# placement estimate does not see how the clock wires detour on Metal4 and Metal5 around the
# macros. The new cells stand over others until the repair session legalises them.
set ::env(CLOCK_ROUTED) 1
source $::env(FLOW_SCRIPTS)/clock_fanout.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

# list the new cells for the repair session
set old [dict create]
foreach name $cells_before {
  dict set old $name 1
}
set out [open $::env(ECO_NEW_CELLS) w]
foreach inst [$block getInsts] {
  if {![dict exists $old [$inst getName]]} {
    puts $out [$inst getName]
  }
}
close $out
write_db $::env(ECO_OUTPUT)
