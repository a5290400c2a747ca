# Procedures that the tree step and the repair rounds share

# A clock sink: an SRAM's clock pin, or the clock pin of a flop or latch.
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  return [expr {([$master isBlock] && [string match A_*CLK $pin])
    || ([regexp {^sg13g2_(sdf|df|dl)} [$master getName]] && $pin in {CLK GATE GATE_N})}]
}

# The cell that drives a net, or nothing.
proc clock_net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The late clk arrival of every clock sink that clk reaches, by pin name, in the timer's present
# view.
proc clock_sink_arrivals {} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![is_clock_sink $iterm]} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set sta_pin [get_pins $name]
      if {[lsearch -exact [lmap clock [get_property $sta_pin clocks] {get_name $clock}] clk] >= 0} {
        dict set arrivals $name [get_property $sta_pin arrival_max_rise]
      }
    }
  }
  return $arrivals
}

# Put a new cell of MASTER, named NAME, ahead of one clock pin. The cell takes the net INPUT and
# drives the pin through a new clock net NAME_clk. It stands on the pin's cell until the next
# legalisation.
proc clock_insert {iterm master_name name input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set box [[$iterm getInst] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# Take a cell out of the clock network and put its loads back on its input net.
proc clock_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getIoType] == "INPUT"} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
