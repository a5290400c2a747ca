# Leaf tree balancing

# The tree builder balances each leaf net on its own, so branches behind a leaf gate arrive one
# gate later than registers on a tap, and short trees earlier than long ones. Each leaf net is
# moved to the latest register arrival by delay cells at its root, and the macro clock pins are
# set 0.3 ns ahead of the registers that drive their inputs.

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set macro_lead 0.3
set tolerance 0.08

# Collect the clock pins of registers and macros behind a net, through the tree's buffers.
proc leaf_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] != "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      if {$output != "NULL"} {
        lappend pins {*}[leaf_pins $output]
      }
    } elseif {[$inst isBlock] || [regexp {^sg13g2_(sdf|df|dl)} $master]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Latest rising clk arrival over a list of pins, or nothing when clk does not reach them.
proc latest_arrival {pins} {
  set latest {}
  foreach name $pins {
    set pin [get_pins $name]
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if {[lsearch -exact $clocks clk] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$latest == "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Put one delay cell between a net's driver and its loads.
proc delay_net {net master_name} {
  set block [ord::get_db_block]
  set name "clock_delay_[incr ::clock_delay_count]"
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] == "INPUT"} {
      lappend loads $iterm
    } else {
      set driver [$iterm getInst]
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  set box [$driver getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $output
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] == "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Put one delay cell in front of a single clock pin, such as a leaf gate's, so that the gate's
# enable check moves with its registers.
proc delay_pin {iterm master_name} {
  set block [ord::get_db_block]
  set name "clock_delay_[incr ::clock_delay_count]"
  set input [$iterm getNet]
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
}

# read the leaf nets that the trunk script handed to the tree builder
set list_file [open $::env(RESULTS_DIR)/clock_leaf_nets.txt]
set leaf_nets [split [string trim [read $list_file]] \n]
close $list_file

# group the sinks by leaf net, registers apart from macros
set ::clock_delay_count 0
set groups {}
foreach name $leaf_nets {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    puts "Leaf net $name is gone"
    continue
  }
  set pins [leaf_pins $net]
  set macro_pins {}
  set register_pins {}
  foreach pin $pins {
    if {[string match */A_*CLK $pin]} {
      lappend macro_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  if {[llength $register_pins]} {
    lappend groups [list $net $register_pins 0.0]
  }
  if {[llength $macro_pins]} {
    lappend groups [list $net $macro_pins $macro_lead]
  }
}
puts "Balancing [llength $groups] leaf groups"

# Delay the early groups in rounds, measuring again after each, since a cell's delay depends on
# the tree it drives.
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set target {}
  set arrivals {}
  foreach group $groups {
    lassign $group net pins lead
    set arrival [latest_arrival $pins]
    lappend arrivals $arrival
    if {$arrival != "" && $lead == 0.0 && ($target == "" || $arrival > $target)} {
      set target $arrival
    }
  }
  if {$round == 1} {
    set ranked {}
    foreach group $groups arrival $arrivals {
      if {$arrival != ""} {
        lappend ranked [list [[lindex $group 0] getName] $arrival [llength [lindex $group 1]]]
      }
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 7] {
      puts [format "  latest leaf net %-40s %.3f ns, %d sinks" {*}$entry]
    }
  }
  set moved 0
  set updated {}
  foreach group $groups arrival $arrivals {
    lassign $group net pins lead
    if {$arrival == ""} {
      lappend updated $group
      continue
    }
    set deficit [expr {$target - $lead - $arrival}]
    if {$deficit > 0.9} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$deficit > 0.45} {
      set cell sg13g2_dlygate4sd2_1
    } elseif {$deficit > 0.2} {
      set cell sg13g2_dlygate4sd1_1
    } elseif {$deficit > $tolerance} {
      set cell sg13g2_buf_2
    } else {
      lappend updated $group
      continue
    }
    set driver [clock_driver $net]
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      delay_pin [$driver findITerm CLK] $cell
    } else {
      set net [delay_net $net $cell]
    }
    incr moved
    lappend updated [list $net $pins $lead]
  }
  set groups $updated
  puts [format "round %d: latest register arrival %.3f ns, %d groups delayed" $round $target $moved]
  if {$moved == 0} {
    break
  }
}
global_connect
