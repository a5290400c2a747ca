# Clock balance on the routed database

source $::env(FLOW_SCRIPTS)/eco_load.tcl

# note the cells before balancing
set cells_before {}
foreach inst [$block getInsts] {
  lappend cells_before [$inst getName]
}

source $::env(FLOW_SCRIPTS)/clock_common.tcl

# Split any clock net still over the fanout or spread limit and balance the leaf trees again on
# the routed arrivals, which the placement estimate misses by -0.23 to +0.37 ns because it does
# not see the clock wires detour around the macros. Each clock pin's offset (extracted less
# estimated arrival) is read first, in func and in shift, while every net still fits its
# extracted parasitics. The new cells stand over others until the repair session legalises them.
set routed_arrivals [dict create]
foreach {mode value} {func 0 shift 1} {
  set_case_analysis $value [get_ports test_mode]
  dict set routed_arrivals $mode [clock_sink_arrivals]
}

# Give each register or macro clock pin whose routed slew is over 0.17 ns at the slow corner a
# buffer of its own beside it. A register can lie far from the rest of its leaf, as one in the
# alley beside its SRAM whose clock wire detoured to 1,160 um (0.26 ns of slew against 0.15).
# The buffer takes the leaf net, of those with the same parent and room for one more load, whose
# driver is nearest to the pin, so that the pin keeps its count of stages and no other net
# carries the long wire.
proc leaf_distance {inst box} {
  set place [$inst getBBox]
  return [expr {abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin])}]
}
proc nearest_leaf {iterm} {
  set net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  set driver [clock_net_driver $net]
  if {$driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
    return $net
  }
  set best $net
  set best_distance [leaf_distance $driver $box]
  foreach sibling [[[$driver findITerm A] getNet] getITerms] {
    set inst [$sibling getInst]
    if {![$sibling isInputSignal] || $inst eq $driver || ![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [[$inst findITerm X] getNet]
    if {$leaf eq "NULL" || [llength [$leaf getITerms]] > 8} {
      continue
    }
    set distance [leaf_distance $inst $box]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}
set slew_split 0.17
set split_count 0
foreach name [lsort -unique [concat [dict keys [dict get $routed_arrivals func]] \
    [dict keys [dict get $routed_arrivals shift]]]] {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew <= $slew_split} {
    continue
  }
  set iterm [$block findITerm $name]
  set input [nearest_leaf $iterm]
  set buffer_name "clock_slew_[incr split_count]"
  clock_insert $iterm sg13g2_buf_8 $buffer_name $input
  puts [format "clock slew split: %s at %.3f ns on %s, from %s" $name $slew $buffer_name [$input getName]]
}
puts "clock slew split: $split_count pins"

estimate_parasitics -placement
set ::clock_pin_offsets [dict create]
foreach {mode value} {func 0 shift 1} {
  set_case_analysis $value [get_ports test_mode]
  set estimated [clock_sink_arrivals]
  dict for {name arrival} [dict get $routed_arrivals $mode] {
    if {[dict exists $estimated $name]} {
      dict set ::clock_pin_offsets $mode $name [expr {$arrival - [dict get $estimated $name]}]
    }
  }
  puts "clock pin offsets in $mode: [dict size [dict get $::clock_pin_offsets $mode]] pins"
}
set_case_analysis 0 [get_ports test_mode]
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
