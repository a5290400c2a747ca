# Procedures that the repair rounds share

source $::env(FLOW_SCRIPTS)/clock_common.tcl

# Each net's pins, and each cell's master and place, so that a round legalises and routes again
# only what it changed.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::nets_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::nets_before [$net getName] [net_pins $net]
    }
  }
  set ::cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::cells_before [$inst getName] [cell_state $inst]
  }
}

# Put a delay cell ahead of one pin, stepping down to a shorter one where setup would break.
# The ladder starts at INDEX of sg13g2_dlygate4sd3_1, _sd2_1, _sd1_1 and sg13g2_buf_1. An SRAM
# pin's cell goes beside the pin.
proc eco_delay_pin {pin index buffer} {
  set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
  set place {}
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
    set place [list -location [eco_macro_pin_place $iterm]]
  }
  insert_buffer -buffer_cell [lindex $delay_cells $index] -load_pins $pin -buffer_name $buffer \
    -net_name ${buffer}_net {*}$place
  while {[get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN) && $index < [llength $delay_cells] - 1} {
    incr index
    replace_cell $buffer [lindex $delay_cells $index]
  }
}

# A place for a cell beside an SRAM pin, clear of the SRAM's halo on the side that the pin faces.
proc eco_macro_pin_place {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  if {[$pin yMax] >= [$macro yMax]} {
    set y [expr {[$macro yMax] / double($dbu) + 8.0}]
  } else {
    set y [expr {[$macro yMin] / double($dbu) - 12.0}]
  }
  return [list $x $y]
}

# Delay each register pin that misses hold in shift (ECO_SHIFT_HOLD: pin and slack a line).
proc eco_shift_hold {prefix} {
  set hold_pins [dict create]
  set in [open $::env(ECO_SHIFT_HOLD)]
  while {[gets $in line] >= 0} {
    lassign $line name slack
    dict set hold_pins $name $slack
  }
  close $in
  set count 0
  dict for {name slack} $hold_pins {
    set cell [string map {[ \\[ ] \\]} [file dirname $name]]
    set pin [get_pins $cell/[file tail $name]]
    eco_delay_pin $pin [expr {$slack < -0.1 ? 0 : 1}] ${prefix}_$count
    incr count
  }
  return $count
}

# Delay each SRAM input pin whose hold slack, at either corner, is under the margin. The SRAM's
# hold time is 0.83 ns at the slow corner, so a macro clock that routes later than its estimate
# costs hold there first.
proc eco_macro_hold {margin prefix} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $margin} {
        eco_delay_pin $pin [expr {$slack < 0.0 ? 1 : 2}] ${prefix}_$count
        incr count
      }
    }
  }
  return $count
}

# Legalise the new and resized cells only.
proc eco_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $::cells_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The cells that are new, resized or moved, and the nets whose pins changed or that reach such a
# cell.
proc eco_changes {} {
  set block [ord::get_db_block]
  set cells {}
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne [cell_state $inst]} {
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  set changed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $::nets_before [$net getName]]
        || [dict get $::nets_before [$net getName]] ne [net_pins $net])} {
      incr changed
      dict set nets [$net getName] 1
    }
  }
  return [list $cells $changed [dict keys $nets]]
}

# Repair antennas in the routing session, up to ECO_ANTENNA_ROUNDS rounds.
proc eco_antennas {route_args} {
  set round 0
  while {[check_antennas] && $round < $::env(ECO_ANTENNA_ROUNDS)} {
    repair_antennas
    eco_detailed_route $route_args
    incr round
  }
}

# Detailed routing. Where the router stops on a pin without an access point (DRT-1231), that
# pin's net loses its wires too and the route is run again, up to 6 times. The pins are read from
# the session's log, ECO_LOG.
proc eco_detailed_route {route_args} {
  set block [ord::get_db_block]
  set tries 0
  while {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message] || [incr tries] > 6} {
      error $message
    }
    set pins {}
    foreach line [split [exec cat $::env(ECO_LOG)] \n] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    set cleared 0
    foreach pin [lsort -unique $pins] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: pin $pin of DRT-1231 not found"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
        puts "eco: [[$iterm getNet] getName] unrouted for $pin (DRT-1231)"
      }
    }
    if {$cleared == 0} {
      error "eco: DRT-1231 again on nets already unrouted: $message"
    }
  }
}

# Pins over a slew or capacitance limit, from the timer's own report. The pads' pad pins are left
# out, as sign-off leaves them (the 16 mA pad's Liberty limits them below the board load).
proc eco_limit_pins {} {
  set pins {}
  foreach check {-max_slew -max_capacitance} {
    sta::with_output_to_variable text [list report_check_types $check -violators]
    foreach line [split $text \n] {
      if {[string match *VIOLATED* $line]} {
        set name [lindex $line 0]
        if {![string match u_pad_*/pad $name]} {
          lappend pins $name
        }
      }
    }
  }
  # The SRAM's input slew limit is 0.476 ns at the typical corner and 0.38 at the fast one, which
  # this session does not time. Both hold while the slow slew stays under about 0.60 ns (an A_DIN
  # pin at 0.635 slow is 0.499 typical and 0.403 fast), so pins over 0.55 ns slow count as over.
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $name]
        if {$pin ne "" && [get_property $pin slew_max] > 0.55} {
          lappend pins $name
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Upsize the driver of each pin over a limit by two sizes of its own function (sg13g2_buf_1 to
# sg13g2_buf_4), in up to three rounds. Unlike repair_design, this adds no buffer, because a new
# wire is timed on the placement estimate and can reach 1.97 ns of slew once routed.
proc eco_upsize {} {
  set resized 0
  for {set round 1} {$round <= 3} {incr round} {
    set drivers [dict create]
    foreach name [eco_limit_pins] {
      set pin [get_pins $name]
      if {$pin eq ""} {
        continue
      }
      if {[get_property $pin direction] ne "output"} {
        set net [get_nets -of_objects $pin]
        set pin [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $pin] != 1} {
          continue
        }
      }
      dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
    set count 0
    foreach cell [dict keys $drivers] {
      set master [get_property [get_cells $cell] ref_name]
      if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> function size]} {
        continue
      }
      set sizes {}
      foreach lib_cell [get_lib_cells */${function}_*] {
        set other [get_name $lib_cell]
        if {[regexp "^${function}_(\[0-9\]+)\$" $other -> other_size] && $other_size > $size} {
          lappend sizes $other_size
        }
      }
      set sizes [lsort -integer -unique $sizes]
      if {[llength $sizes] == 0} {
        continue
      }
      set target ${function}_[lindex $sizes [expr {min(1, [llength $sizes] - 1)}]]
      replace_cell $cell $target
      incr count
    }
    puts "eco: upsize round $round: $count drivers"
    incr resized $count
    if {$count == 0} {
      break
    }
  }
  return $resized
}

# Route in detail with antenna repair, fill the rows again, write ECO_OUTPUT, then fail on any
# net left unrouted (the database is then kept as UNROUTED in ECO_WORK).
proc eco_route_and_write {drc_report unrouted label} {
  set route_args [list -output_drc $::env(ECO_WORK)/$drc_report -droute_end_iter 64 -verbose 1]
  eco_detailed_route $route_args
  eco_antennas $route_args
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(ECO_OUTPUT)
  if {![design_is_routed -verbose]} {
    file rename -force $::env(ECO_OUTPUT) $::env(ECO_WORK)/$unrouted
    error "$label: unrouted nets left"
  }
}

# Legalise what the round changed, route again only the nets that changed or that reach a cell
# that changed, and write the result.
proc eco_route_changes {label drc_report unrouted} {
  set block [ord::get_db_block]
  eco_legalize
  lassign [eco_changes] cells changed nets
  puts "$label: [llength $cells] cells new, resized or moved, $changed nets changed, [llength $nets] nets to route"
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  eco_route_and_write $drc_report $unrouted $label
}

# Buffer each SRAM output whose load on the extracted wires is over the given share of the SRAM's
# 0.064 pF limit, so that a buffer beside the pin takes the long wire. A repair buffer 190 um away
# through a detour already loads an A_DOUT pin with 0.067 pF at the slow corner.
proc eco_macro_outputs {limit prefix} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      sta::with_output_to_variable text [list report_net -digits 4 [get_full_name [get_nets -of_objects \
        [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]]]
      if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "eco: no capacitance for [$net getName]"
      }
      set load [expr {$high eq "" ? $low : $high}]
      if {$load <= $limit} {
        continue
      }
      lassign [eco_macro_pin_place $iterm] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects \
        [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]] -location [list $x $y] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net
      puts [format "eco: %s/%s drives %.4f pF, buffered at (%.1f, %.1f)" [$inst getName] \
        [[$iterm getMTerm] getName] $load $x $y]
      incr count
    }
  }
  return $count
}

# Step down the delay cells ahead of each clock root mux's clk input while that lowers the skew
# of every clk sink in shift, on the extracted arrivals. The tree step aims the muxed registers
# 0.12 ns ahead of the core's latest on the placement estimate, which can miss by 0.19 ns.
proc eco_shift_sinks {} {
  set sinks [dict create]
  foreach {mode value} {func 0 shift 1} {
    set_case_analysis $value [get_ports test_mode]
    dict for {name arrival} [clock_sink_arrivals] {
      dict set sinks $name $mode $arrival
    }
  }
  return $sinks
}
proc eco_shift_skew {} {
  set sinks [eco_shift_sinks]
  set muxed_late {}
  set others {}
  dict for {name modes} $sinks {
    if {![dict exists $modes shift]} {
      continue
    }
    set arrival [dict get $modes shift]
    if {[dict exists $modes func]} {
      lappend others $arrival
    } else {
      lappend muxed_late $arrival
    }
  }
  set all [concat $muxed_late $others]
  return [list [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    [tcl::mathfunc::max {*}$muxed_late] [tcl::mathfunc::max {*}$others]]
}
proc eco_shift_trim {} {
  set block [ord::get_db_block]
  set shorter {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  lassign [eco_shift_skew] skew muxed core
  puts [format "eco: shift skew %.3f ns, muxed registers by %.3f, core by %.3f" $skew $muxed $core]
  set steps 0
  while {$muxed > $core} {
    # the longest delay cell of the chains ahead of the muxes
    set chosen {}
    foreach inst [$block getInsts] {
      if {![string match *_mux.u_cell [$inst getName]]} {
        continue
      }
      set driver [clock_net_driver [[$inst findITerm A1] getNet]]
      while {$driver ne "" && [string match clock_delay_* [$driver getName]]} {
        set master [[$driver getMaster] getName]
        if {[dict exists $shorter $master] && ($chosen eq "" || [lsearch [dict keys $shorter] $master] <
            [lsearch [dict keys $shorter] [[$chosen getMaster] getName]])} {
          set chosen $driver
        }
        set driver [clock_net_driver [[$driver findITerm A] getNet]]
      }
    }
    if {$chosen eq ""} {
      break
    }
    set before [[$chosen getMaster] getName]
    $chosen swapMaster [[ord::get_db] findMaster [dict get $shorter $before]]
    lassign [eco_shift_skew] new_skew new_muxed new_core
    if {$new_skew >= $skew} {
      $chosen swapMaster [[ord::get_db] findMaster $before]
      break
    }
    lassign [list $new_skew $new_muxed $new_core] skew muxed core
    incr steps
    puts [format "eco: %s from %s, shift skew %.3f ns, muxed registers by %.3f" [$chosen getName] $before \
      $skew $muxed]
  }
  unset_case_analysis [get_ports test_mode]
  return $steps
}
