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
#
# Each register and macro clock pin's offset, its extracted clk arrival less its estimated one,
# is read first, in func and in shift (test_mode at 1), while every net still fits its extracted
# parasitics. The balancing then estimates after each change and adds the offsets.
proc clock_pin_arrivals {} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {([$master isBlock] && [string match A_*CLK $pin])
          || ([regexp {^sg13g2_(sdf|df|dl)} [$master getName]] && $pin in {CLK GATE GATE_N})} {
        set name "[$inst getName]/$pin"
        set sta_pin [get_pins $name]
        if {[lsearch -exact [lmap clock [get_property $sta_pin clocks] {get_name $clock}] clk] >= 0} {
          dict set arrivals $name [get_property $sta_pin arrival_max_rise]
        }
      }
    }
  }
  return $arrivals
}
set routed_arrivals [dict create]
foreach {mode value} {func 0 shift 1} {
  set_case_analysis $value [get_ports test_mode]
  dict set routed_arrivals $mode [clock_pin_arrivals]
}
# Give each register or macro clock pin whose routed slew is over 0.17 ns at the slow corner a
# buffer of its own beside it. In run r011 one capture register lay in the alley beside its SRAM,
# 370 um from the rest of its leaf, and its clock wire detoured to 1,160 um: 0.26 ns of slew at
# the slow corner and 0.21 at the typical one, against 0.15. Where the pin's driver is a buffer
# with room on its input net, the new buffer takes that net, so that the pin keeps its count of
# stages: fed from the same net, the register of run r013 arrived 0.065 ns after every other
# sink, and the skew was 0.601 ns.
set slew_split 0.17
set split_count 0
foreach name [lsort -unique [concat [dict keys [dict get $routed_arrivals func]] \
    [dict keys [dict get $routed_arrivals shift]]]] {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew <= $slew_split} {
    continue
  }
  set iterm [$block findITerm $name]
  set input [$iterm getNet]
  foreach driver [$input getITerms] {
    set driver_inst [$driver getInst]
    if {[$driver isOutputSignal] && [regexp {^sg13g2_buf} [[$driver_inst getMaster] getName]]} {
      set upstream [[$driver_inst findITerm A] getNet]
      if {$upstream ne "NULL" && [llength [$upstream getITerms]] <= 8} {
        set input $upstream
      }
    }
  }
  set buffer_name "clock_slew_[incr split_count]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $buffer_name]
  set output [odb::dbNet_create $block ${buffer_name}_clk]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set box [[$iterm getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "clock slew split: %s at %.3f ns on %s" $name $slew $buffer_name]
}
puts "clock slew split: $split_count pins"

estimate_parasitics -placement
set ::clock_pin_offsets [dict create]
foreach {mode value} {func 0 shift 1} {
  set_case_analysis $value [get_ports test_mode]
  set estimated [clock_pin_arrivals]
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
