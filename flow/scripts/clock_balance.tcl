# Leaf tree balancing

# The tree builder balances each leaf net on its own, so branches behind a leaf gate arrive one
# gate later than registers on a tap, and short trees earlier than long ones. Each leaf net is
# moved to the latest register arrival by delay cells at its root, and the macro clock pins are
# set CLOCK_MACRO_LEAD (flow/cts.mk) ahead of the latest register.

source $::env(FLOW_SCRIPTS)/clock_common.tcl
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::macro_lead $::env(CLOCK_MACRO_LEAD)

# A group within the tolerance is left alone. The smallest delay cell (sg13g2_buf_2, about
# 0.12 ns at the slow corner) is used only from 0.04 ns above it, so that it rarely overshoots.
set ::tolerance 0.08
set ::clock_offset_mode func

# Latest arrival that the groups are balanced to. The 3.5 ns insertion limit includes the 5% late
# derate, which leaves 3.33 ns, and the routed tree can end up 0.1 ns away from its estimate.
set ::target_cap 3.2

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

# Earliest and latest rising clk arrival over a list of pins, or nothing when clk does not reach
# them. On a routed database each pin's arrival is the placement estimate plus that pin's offset
# from its extracted arrival (::clock_pin_offsets, per mode: func or shift), which the caller reads
# before any net is split.
proc arrival_range {pins} {
  set earliest {}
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
    if {[info exists ::clock_pin_offsets] && [dict exists $::clock_pin_offsets $::clock_offset_mode $name]} {
      set arrival [expr {$arrival + [dict get $::clock_pin_offsets $::clock_offset_mode $name]}]
    }
    if {$latest == "" || $arrival > $latest} {
      set latest $arrival
    }
    if {$earliest == "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  if {$latest == ""} {
    return {}
  }
  return [list $earliest $latest]
}
proc latest_arrival {pins} {
  return [lindex [arrival_range $pins] 1]
}

# Name a new delay cell, past those of an earlier balancing step.
proc delay_name {} {
  set block [ord::get_db_block]
  while {1} {
    set name "clock_delay_[incr ::clock_delay_count]"
    if {[$block findInst $name] == "NULL" && [$block findNet ${name}_clk] == "NULL"} {
      return $name
    }
  }
}

# Put one delay cell between a net's driver and its loads.
proc delay_net {net master_name} {
  set block [ord::get_db_block]
  set name [delay_name]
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

# Put one delay cell in front of a single clock pin, such as a leaf gate's, so that the gate's
# enable check moves with its registers.
proc delay_pin {iterm master_name} {
  return [clock_insert $iterm $master_name [delay_name] [$iterm getNet]]
}

# After a round, step each of its delay cells down while the pins behind it arrive later than the
# target by more than the tolerance, and take out a sg13g2_buf_2 that is still late. Those pins
# are then not delayed again, because even a sg13g2_buf_2 can put 0.41 ns on a branch that is
# 0.19 ns short. Entries are {cell pins lead}.
set ::delay_skip [dict create]
proc trim_delays {entries target} {
  estimate_parasitics -placement
  set shorter {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set trimmed 0
  foreach entry $entries {
    lassign $entry inst pins lead
    while {1} {
      set arrival [latest_arrival $pins]
      if {$arrival == "" || $arrival <= $target - $lead + $::tolerance} {
        break
      }
      set master [[$inst getMaster] getName]
      incr trimmed
      if {[dict exists $shorter $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $shorter $master]]
        continue
      }
      clock_remove $inst
      dict set ::delay_skip [lindex [lsort $pins] 0]/[llength $pins] 1
      break
    }
  }
  return $trimmed
}

# Bring late branches forward. Each round delays a branch on the arrivals before it, so a branch
# can end past the target once the branches above it are delayed too. Any delay cell, including
# those of an earlier step, whose pins all arrive late by more than the tolerance is stepped down,
# or taken out if it is a sg13g2_buf_2, while that brings its pins closer to the target. A step
# down is timed, and a removal is judged on the cell's own delay.
proc forward_late {target} {
  set block [ord::get_db_block]
  set shorter {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  estimate_parasitics -placement
  set names {}
  foreach inst [$block getInsts] {
    if {[string match clock_delay_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set steps 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output == "NULL" || $input == "NULL"} {
      continue
    }
    set pins [leaf_pins $output]
    set macros [llength [lsearch -all $pins */A_*CLK]]
    if {$macros > 0 && $macros < [llength $pins]} {
      continue
    }
    set aim [expr {$target - ($macros ? $::macro_lead : 0.0)}]
    while {1} {
      set range [arrival_range $pins]
      if {$range == "" || [lindex $range 0] <= $aim + $::tolerance} {
        break
      }
      lassign $range earliest latest
      set off [expr {max($latest - $aim, $aim - $earliest)}]
      set master [[$inst getMaster] getName]
      if {[dict exists $shorter $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $shorter $master]]
        lassign [arrival_range $pins] earliest latest
        if {max($latest - $aim, $aim - $earliest) >= $off} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          break
        }
        incr steps
        continue
      }
      set delay [expr {[get_property [get_pins $name/X] arrival_max_rise]
        - [get_property [get_pins $name/A] arrival_max_rise]}]
      if {max($latest - $delay - $aim, $aim - $earliest + $delay) < $off} {
        clock_remove $inst
        estimate_parasitics -placement
        incr steps
      }
      break
    }
  }
  return $steps
}

# Pick the longest delay cell that cannot pass the deficit (ns), or none within the tolerance, so
# that later rounds add to a branch rather than overshoot it. The thresholds sit just above the
# slowest delays seen behind the tree's buffers at the slow corner, because a cell at the end of
# a long clock wire is slower than alone (sg13g2_dlygate4sd3_1 0.57 to 0.79 ns,
# sg13g2_dlygate4sd2_1 0.30 to 0.47, sg13g2_dlygate4sd1_1 0.28 to 0.38, sg13g2_buf_2 0.10 to 0.20).
proc delay_cell {deficit} {
  if {$deficit <= $::tolerance + 0.04} {
    return ""
  }
  foreach {cell delay} {sg13g2_dlygate4sd3_1 0.80 sg13g2_dlygate4sd2_1 0.50 sg13g2_dlygate4sd1_1 0.40} {
    if {$delay <= $deficit} {
      return $cell
    }
  }
  return sg13g2_buf_2
}

# read the leaf nets that the trunk script handed to the tree builder
set list_file [open $::env(CLOCK_LEAF_NETS)]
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
    lappend groups [list $net $register_pins 0.0 0.0]
  }
  if {[llength $macro_pins]} {
    lappend groups [list $net $macro_pins $::macro_lead 0.0]
  }
}
puts "Balancing [llength $groups] leaf groups"

# Balance the branches inside each leaf tree. A leaf tree can reach its registers through
# different numbers of buffers, for example where the fanout and spread repair splits a net whose
# registers lie in both bands. Each round walks every tree from its leaf net. A branch buffer
# whose pins all arrive early by more than the tolerance gets a delay cell at its input, and a
# branch on time is entered and its own branches judged. A branch with both registers and macros
# is only entered, and an early pin on an entered net gets a delay cell of its own.
proc branch_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] == "INPUT"
        && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  return $buffers
}
proc branch_key {pins} {
  return "[lindex [lsort $pins] 0]/[llength $pins]"
}
# Walk a group's tree, calling the visit with {buffer-or-pin pins lead mixed} for each branch
# buffer and each of the group's own pins met on the way. A branch is entered when the visit
# returns 1.
proc branch_walk {group visit} {
  lassign $group net pins lead offset
  set members [dict create]
  foreach pin $pins {
    dict set members $pin 1
  }
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] != "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $members $name]} {
        {*}$visit $iterm [list $name] $lead 0
        continue
      }
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output == "NULL"} {
        continue
      }
      set inside {}
      set mixed 0
      foreach pin [leaf_pins $output] {
        if {[dict exists $members $pin]} {
          lappend inside $pin
        } else {
          set mixed 1
        }
      }
      if {[llength $inside] && [{*}$visit [$inst findITerm A] $inside $lead $mixed]} {
        lappend nets $output
      }
    }
  }
}
proc branch_delay {iterm pins lead mixed} {
  if {$mixed} {
    return 1
  }
  set arrival [latest_arrival $pins]
  if {$arrival == ""} {
    return 0
  }
  set deficit [expr {$::branch_target - $lead - $arrival}]
  if {[dict exists $::delay_skip [branch_key $pins]]} {
    return 1
  }
  set cell [delay_cell $deficit]
  if {$cell == ""} {
    return 1
  }
  # a register or macro pin gets a cell of its own only when it is well off its group
  if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]] && $deficit < $::sink_tolerance} {
    return 1
  }
  lappend ::branch_cells [list [delay_pin $iterm $cell] $pins $lead]
  incr ::branch_moved
  return 0
}
# the in_clk and spi_sck muxes, for the shift-mode balancing below
set muxes {}
foreach inst [$block getInsts] {
  if {[string match *_mux.u_cell [$inst getName]]} {
    lappend muxes [list $inst [leaf_pins [[$inst findITerm X] getNet]] 0.0 0.0]
  }
}

# Delay the early groups in rounds, measuring again after each, since a cell's delay depends on
# the tree it drives.
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set target {}
  set arrivals {}
  foreach group $groups {
    lassign $group net pins lead offset
    set arrival [latest_arrival $pins]
    if {$arrival != ""} {
      set arrival [expr {$arrival + $offset}]
    }
    lappend arrivals $arrival
    if {$arrival != "" && $lead == 0.0 && ($target == "" || $arrival > $target)} {
      set target $arrival
    }
  }
  # A late group is not chased past the cap, so it stays late alone.
  if {$target != "" && $target > $::target_cap} {
    set target $::target_cap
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
  set cells {}
  set updated {}
  foreach group $groups arrival $arrivals {
    lassign $group net pins lead offset
    if {$arrival == ""} {
      lappend updated $group
      continue
    }
    set cell [delay_cell [expr {$target - $lead - $arrival}]]
    if {$cell == "" || [dict exists $::delay_skip [lindex [lsort $pins] 0]/[llength $pins]]} {
      lappend updated $group
      continue
    }
    # Delay the driver's input, so that the driver still carries the leaf net. A delay cell
    # that drove the leaf itself left its clock pins at over twice the slew limit.
    set driver [clock_net_driver $net]
    set driver_master [[$driver getMaster] getName]
    if {[string match *lgcp* $driver_master]} {
      lappend cells [list [delay_pin [$driver findITerm CLK] $cell] $pins $lead]
    } elseif {[regexp {^sg13g2_buf} $driver_master]} {
      lappend cells [list [delay_pin [$driver findITerm A] $cell] $pins $lead]
    } else {
      set net [delay_net $net $cell]
    }
    incr moved
    lappend updated [list $net $pins $lead $offset]
  }
  set groups $updated
  set trimmed [trim_delays $cells $target]
  puts [format "round %d: latest register arrival %.3f ns, %d groups delayed, %d steps shorter" $round $target $moved $trimmed]
  if {$moved == 0} {
    break
  }
}

# Report the registers' spread in func, latest and earliest, with a label.
proc spread_report {label} {
  set spread {}
  foreach group $::groups {
    lassign $group net pins lead offset
    if {$lead != 0.0} {
      continue
    }
    foreach name $pins {
      set arrival [latest_arrival [list $name]]
      if {$arrival != ""} {
        lappend spread [list $arrival $name]
      }
    }
  }
  set spread [lsort -real -index 0 $spread]
  puts [format "%s: %.3f ns at %s to %.3f ns at %s" $label {*}[lindex $spread 0] {*}[lindex $spread end]]
}

set ::branch_target $target
set ::sink_tolerance 0.25
set ::groups $groups
spread_report "leaf groups balanced"
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set ::branch_moved 0
  set ::branch_cells {}
  foreach group $groups {
    branch_walk $group branch_delay
  }
  set trimmed [trim_delays $::branch_cells $::branch_target]
  puts [format "branch round %d: %d branches delayed, %d steps shorter" $round $::branch_moved $trimmed]
  if {$::branch_moved == 0} {
    break
  }
}

puts "late branches forward: [forward_late $::branch_target] steps shorter"
spread_report "balanced registers"

# In shift mode the in_clk and spi_sck roots select clk, which reaches their muxes from an early
# tap of the trunk. Delay each mux's clk input so that its registers arrive 0.12 ns ahead of the
# core's latest, and step a delay cell down where they end up later. Their own trees are not
# balanced to clk and spread over about 0.3 ns, which lands them between the macros and the
# core's registers. The functional input of the mux is left alone.
set shift_lead 0.12
set_case_analysis 1 [get_ports test_mode]
set ::clock_offset_mode shift
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set mux_cells {}
  foreach entry $muxes {
    lassign $entry mux pins lead offset
    set arrival [latest_arrival $pins]
    if {$arrival == ""} {
      error "no clk arrival behind [$mux getName] in shift mode"
    }
    set cell [delay_cell [expr {$target - $shift_lead - $arrival - $offset}]]
    if {$cell == "" || [dict exists $::delay_skip [branch_key $pins]]} {
      continue
    }
    lappend mux_cells [list [delay_pin [$mux findITerm A1] $cell] $pins $shift_lead]
    incr moved
  }
  set trimmed [trim_delays $mux_cells $target]
  puts [format "shift round %d: %d clock muxes delayed, %d steps shorter" $round $moved $trimmed]
  if {$moved == 0} {
    break
  }
}
foreach entry $muxes {
  lassign $entry mux pins lead offset
  puts [format "shift: registers behind %s at %.3f ns, target %.3f" [$mux getName] [latest_arrival $pins] \
    [expr {$target - $shift_lead}]]
}
set_case_analysis 0 [get_ports test_mode]
set ::clock_offset_mode func
global_connect
