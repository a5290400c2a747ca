# Last repair round on the routed database

# The second round repairs on its extracted timing and then routes the nets that it changed, so
# that its own route can leave a pin just over a limit or an antenna: in run r014 one buffer
# drove 0.304 pF against 0.3, a hold delay cell left an SRAM input at 0.395 ns of slew at the
# fast corner against 0.38, and one net kept an antenna ratio of 559. This round times the
# second round's extracted result, mends only such pins, and delays the clock of the earliest
# SRAMs where they set the skew. A capacitance margin of 5%, held as a limit on the whole
# design, flagged 209 drivers whose own Liberty limits lie well above 0.3 pF, so none is kept.
source $::env(FLOW_SCRIPTS)/eco_load.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_snapshot

puts "eco3: before the round"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Choose the SRAMs whose clock arrives more than ECO3_SKEW_LIMIT ahead of the latest register
# (derated slow arrivals, func and shift), where every input's hold slack and every output's setup
# slack leave room for one sg13g2_buf_2 ahead of the clock pins. The SRAMs are balanced 0.3 ns
# ahead of their registers on the tree step's estimate, and in runs r013 and r014 the south
# band's odd columns came 0.05 to 0.1 ns earlier than that, which set the skew. The buffers go
# in last, since a new cell on a net with extracted parasitics upsets the timer's view of it.
set latest {}
set macro_clocks [dict create]
foreach value {0 1} {
  set_case_analysis $value [get_ports test_mode]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set is_macro [expr {[$master isBlock] && [string match A_*CLK $pin]}]
      if {!$is_macro && !([regexp {^sg13g2_(sdf|df|dl)} [$master getName]] && $pin in {CLK GATE GATE_N})} {
        continue
      }
      set sta_pin [get_pins "[$inst getName]/$pin"]
      if {[lsearch -exact [lmap clock [get_property $sta_pin clocks] {get_name $clock}] clk] < 0} {
        continue
      }
      set arrival [get_property $sta_pin arrival_max_rise]
      if {$is_macro} {
        dict set macro_clocks [$inst getName] $pin $arrival
      } elseif {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
}
unset_case_analysis [get_ports test_mode]
set floor [expr {$latest - $::env(ECO3_SKEW_LIMIT)}]
set late_macros {}
dict for {name pins} $macro_clocks {
  set earliest [tcl::mathfunc::min {*}[dict values $pins]]
  if {$earliest >= $floor} {
    continue
  }
  set hold {}
  set setup {}
  foreach pin [get_pins $name/*] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && ![string match *CLK [get_name $pin]]} {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
        set hold $slack
      }
    } elseif {$direction eq "output"} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && ($setup eq "" || $slack < $setup)} {
        set setup $slack
      }
    }
  }
  set room [expr {$hold ne "" && $hold >= $::env(ECO3_MACRO_HOLD_ROOM) && $setup ne ""
    && $setup >= $::env(ECO3_MACRO_SETUP_ROOM)}]
  puts [format "eco3: %s clock at %.3f ns against %.3f, hold %s, setup %s%s" $name $earliest $latest \
    $hold $setup [expr {$room ? ", to be delayed" : ", left alone"}]]
  if {$room} {
    lappend late_macros $name
  }
}

remove_fillers
global_route -start_incremental

# upsize the drivers of pins over a slew or capacitance limit
puts "eco3: [eco_upsize] drivers upsized"

# Buffer each SRAM input still over its slew limit beside its pin, since its driver has no larger
# size: in run r014 a sg13g2_buf_16 wire repeater left A_DIN[19] of one SRAM at 0.395 ns at the
# fast corner (0.559 ns at the slow one).
set dbu [$block getDbUnitsPerMicron]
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
  set macro [$inst getBBox]
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$box yMax] >= [$macro yMax]} {
    set y [expr {[$macro yMax] / double($dbu) + 8.0}]
  } else {
    set y [expr {[$macro yMin] / double($dbu) - 12.0}]
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] \
    -buffer_name eco3_input_$count -net_name eco3_input_${count}_net
  puts "eco3: $name buffered beside its pin"
  incr count
}
puts "eco3: $count SRAM inputs buffered"

# put one buffer ahead of each clock net of the chosen SRAMs, beside their pins
set count 0
foreach name $late_macros {
  set inst [$block findInst $name]
  set macro [$inst getBBox]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[string match A_*CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend nets [[$iterm getNet] getName] $iterm
    }
  }
  dict for {net iterms} $nets {
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$box yMax] >= [$macro yMax]} {
      set y [expr {[$macro yMax] / double($dbu) + 8.0}]
    } else {
      set y [expr {[$macro yMin] / double($dbu) - 12.0}]
    }
    set loads [lmap iterm $iterms {get_pins "$name/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location [list $x $y] \
      -buffer_name eco3_clock_$count -net_name eco3_clock_${count}_clk
    [[lindex $iterms 0] getNet] setSigType CLOCK
    incr count
  }
}
puts "eco3: $count SRAM clock buffers"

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
