# Scan chains

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set chain_count 4
set strip_height 40.0

# Name the root branch that clocks a register: a root gate, a clock mux or the free clock.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] == "OUTPUT" || [[$iterm getMTerm] getIoType] == "INOUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      return [$net getName]
    }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {[string match u_core.u_gate_* $name] || [string match *_mux.u_cell $name] || [string match *IOPad* $master]} {
      return $name
    }
    if {[string match *lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return $name
    }
  }
}

proc output_net {inst} {
  return [[$inst findITerm Q] getNet]
}

proc pad_pin_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst == "NULL"} {
    error "pad $pad not found"
  }
  return [[$inst findITerm $pin] getNet]
}

# collect the scan flops with their branch and place
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  if {[string match *sync*.stage1* [$inst getName]]} {
    lappend first_stages $inst
  }
}
puts "Scan flops: [llength $flops], synchronizer first stages: [llength $first_stages]"

# Keep each synchronizer's first stage just ahead of its second, so that no chain ends on it and
# its output still feeds one flop only.
set follower [dict create]
set followers {}
foreach stage $first_stages {
  set next {}
  foreach iterm [[output_net $stage] getITerms] {
    if {[[$iterm getMTerm] getName] == "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next == ""} {
    error "no second stage behind [$stage getName]"
  }
  dict set follower [$stage getName] $next
  lappend followers [$next getName]
}

# Order the units by branch, then in strips across the core, every other strip reversed, so that
# the chains change branch only a few times.
set units {}
foreach inst $flops {
  if {[lsearch -exact $followers [$inst getName]] >= 0} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower [$inst getName]]} {
    lappend members [dict get $follower [$inst getName]]
  }
  set box [$inst getBBox]
  set x [expr {double([$box xMin]) / $::dbu}]
  set y [expr {double([$box yMin]) / $::dbu}]
  set strip [expr {int($y / $strip_height)}]
  set key [expr {$strip % 2 ? -$x : $x}]
  lappend units [list [clock_branch $inst] $strip $key $members]
}
set units [lsort -real -index 2 $units]
set units [lsort -integer -index 1 $units]
set units [lsort -index 0 $units]

# flatten, keeping each pair together
set order {}
foreach unit $units {
  lappend order {*}[lindex $unit 3]
}
set total [llength $order]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

# Cut the order into chains that differ by one flop at most. A cut that would end a chain on a
# first stage takes the nearest single flop from before the pair and puts it after the pair.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set end [expr {$start + $length - 1}]
  if {[lsearch -exact $first_stages [lindex $order $end]] >= 0} {
    for {set j [expr {$end - 1}]} {$j >= $start} {incr j -1} {
      set candidate [lindex $order $j]
      if {[lsearch -exact $first_stages $candidate] < 0 && [lsearch -exact $followers [$candidate getName]] < 0} {
        break
      }
    }
    set order [linsert [lreplace $order $j $j] [expr {$end + 1}] $candidate]
  }
  lappend chains [lrange $order $start $end]
  set start [expr {$end + 1}]
}

# find the scan enable, the test pin and the tie cell
set scan_enable [$block findNet core_scan_en]
if {$scan_enable == "NULL"} {
  error "net core_scan_en not found"
}
set test_mode [pad_pin_net u_pad_test_mode.u_cell p2c]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]

proc place_beside {inst other} {
  set box [$other getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# stitch each chain, with a lockup latch wherever the next flop hangs on another root branch
set chain_file [open $::env(RESULTS_DIR)/chains.txt w]
puts $chain_file "# chain position kind instance; position 0 is read from in_data\[chain\], the last drives out_data\[chain\]"
puts $chain_file "# instance names as in the netlist, without escapes"
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous_net [pad_pin_net u_pad_in_data_$chain.u_cell p2c]
  set previous_inst {}
  set position 0
  foreach inst $members {
    if {$previous_inst != "" && [clock_branch $previous_inst] != [clock_branch $inst]} {
      set name "u_scan_lockup_${chain}_[incr latches]"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      place_beside $latch $previous_inst
      place_beside $tie $previous_inst
      puts $chain_file "$chain $position latch $name"
      incr position
      set previous_net $latch_net
    }
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $scan_enable
    puts $chain_file "$chain $position flop [string map {\\ {}} [$inst getName]]"
    incr position
    set previous_net [output_net $inst]
    set previous_inst $inst
  }

  # In test_mode out_data[chain] carries the chain's last flop instead of the formatter's word.
  set pad [$block findInst u_pad_out_data_$chain.u_cell]
  set pad_input [$pad findITerm c2p]
  set word_net [$pad_input getNet]
  set mux [odb::dbInst_create $block $mux_master "u_scan_out_mux_$chain"]
  set mux_net [odb::dbNet_create $block "scan_out_data_$chain"]
  $pad_input disconnect
  $pad_input connect $mux_net
  [$mux findITerm A0] connect $word_net
  [$mux findITerm A1] connect $previous_net
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $mux_net
  foreach iterm [$word_net getITerms] {
    if {[[$iterm getMTerm] getIoType] == "OUTPUT"} {
      place_beside $mux [$iterm getInst]
    }
  }
  puts [format "  chain %d: %d flops, ends on %s" $chain [llength $members] [[lindex $members end] getName]]
}
close $chain_file
puts "Lockup latches: $latches"
global_connect

# Buffer the scan enable as a tree of halves. The loads are cut at the median of their longer
# spread until at most 8 remain, each such group gets a buffer at its centre, and each cut a
# buffer between the centres of its two halves. A wire of over 600 um between two buffers gets
# repeaters along it. Groups in strip order, as the chains take them, would leave the top levels
# as stars across the die.
set ::se_master [[ord::get_db] findMaster sg13g2_buf_4]
set ::se_count 0
set ::se_repeat 600.0
proc se_buffer {x y} {
  set block [ord::get_db_block]
  set name "u_scan_enable_buffer_[incr ::se_count]"
  set buffer [odb::dbInst_create $block $::se_master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
# Join a load at (x1, y1) to a driver's net at (x0, y0), with repeaters where the wire is long.
proc se_link {net x0 y0 iterm x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {int(ceil($length / $::se_repeat))}]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set f [expr {double($stage) / $stages}]
    set repeater [se_buffer [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
  }
  $iterm connect $net
}
# Build the tree over a list of {iterm x y} and return the root buffer as {buffer x y}.
proc se_tree {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  if {[llength $loads] <= 8} {
    set buffer [se_buffer $x $y]
    set net [[$buffer findITerm X] getNet]
    foreach load $loads {
      [lindex $load 0] connect $net
    }
    return [list $buffer $x $y]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set children [list [se_tree [lrange $sorted 0 [expr {$half - 1}]]] [se_tree [lrange $sorted $half end]]]
  set x [expr {([lindex $children 0 1] + [lindex $children 1 1]) / 2.0}]
  set y [expr {([lindex $children 0 2] + [lindex $children 1 2]) / 2.0}]
  set buffer [se_buffer $x $y]
  set net [[$buffer findITerm X] getNet]
  foreach child $children {
    lassign $child inst child_x child_y
    se_link $net $x $y [$inst findITerm A] $child_x $child_y
  }
  return [list $buffer $x $y]
}
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getIoType] == "INPUT"} {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
}
foreach load $loads {
  [lindex $load 0] disconnect
}
set ::se_root [se_tree $loads]
[[lindex $::se_root 0] findITerm A] connect $scan_enable
puts "Scan enable: $::se_count buffers for [llength $loads] loads"
global_connect

# Put a strong buffer at the core edge beside the scan_en and test_mode pads, because each pad's
# core pin has a slew limit of 1.2 ns and would otherwise drive wires across the die.
set core [$block getCoreArea]
set pad_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach pad {u_pad_scan_en.u_cell u_pad_test_mode.u_cell} {
  set pin [$block findITerm $pad/p2c]
  if {$pin == "NULL"} {
    error "pad pin $pad/p2c not found"
  }
  set net [$pin getNet]
  lassign [$pin getAvgXY] found pin_x pin_y
  set inset [expr {round(5.0 * $::dbu)}]
  set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set name "[lindex [split $pad .] 0]_buffer"
  set buffer [odb::dbInst_create $block $pad_buffer_master $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] == "INPUT"} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "  %s at (%.1f, %.1f)" $name [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  # the scan enable's tree root gets repeaters on a long wire from the pad's buffer
  if {$pad eq "u_pad_scan_en.u_cell"} {
    lassign $::se_root root root_x root_y
    set root_pin [$root findITerm A]
    if {[$root_pin getNet] ne $output} {
      error "scan enable tree root not on the output of $name"
    }
    $root_pin disconnect
    se_link $output [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $root_pin $root_x $root_y
  }
}
puts "Scan enable: $::se_count buffers with the repeaters from the pad"
global_connect
