# Clock fanout and spread repair

# The tree builder leaves some root buffers with 16 or 32 loads, and the trunk's band buffers can
# have more than 8 taps, against the kit's fanout limit of 8. Each such driver gets one more stage
# of buffers, one for each group of neighbouring loads. A copy of the driver in parallel
# would keep the stage count but load the net above it and slow the tree.

set block [ord::get_db_block]
set ::fanout_limit 8
set ::spread_limit 800.0
set fanout_master [[ord::get_db] findMaster sg13g2_buf_16]

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] == "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] == "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Count the groups that a clock net's loads need. A group takes at most 8 loads and, where the net
# reaches register or macro clock pins, at most about 800 um of spread with the driver's place
# included. A leaf net run across a band leaves its clock pins at over four times the slew limit,
# and so does a wire repeater 420 um from the three registers it drives.
proc split_count {net} {
  set loads [clock_loads $net]
  set groups [expr {int(ceil([llength $loads] / double($::fanout_limit)))}]
  set sinks 0
  set driver [clock_driver_inst $net]
  set box [$driver getBBox]
  lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] x_min x_max y_min y_max
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {([$master isBlock] && [string match A_*CLK $pin])
        || ([regexp {^sg13g2_(sdf|df|dl[hl])} [$master getName]] && $pin in {CLK GATE GATE_N})} {
      incr sinks
    }
    lassign [$iterm getAvgXY] found x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  if {$sinks > 0} {
    set spread [expr {double($x_max - $x_min + $y_max - $y_min) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set groups [expr {max($groups, int(ceil($spread / $::spread_limit)))}]
  }
  return [expr {min($groups, [llength $loads])}]
}

# find the clock nets to split, driven by a tree buffer, a trunk buffer, a wire repeater that the
# tree step added, or a clock gate
set crowded {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver [clock_driver_inst $net]
  if {$driver == "NULL"} {
    continue
  }
  set name [$driver getName]
  set master [[$driver getMaster] getName]
  if {!([string match clkbuf_* $name] || [string match clock_* $name] || [string match *lgcp* $master]
        || ([string match max_length* $name] && [$net getSigType] == "CLOCK"))} {
    continue
  }
  if {[split_count $net] > 1} {
    lappend crowded $net
  }
}

# split each one into groups of neighbours, one new buffer a group, and repeat on the new level
set added 0
while {[llength $crowded]} {
  set net [lindex $crowded 0]
  set crowded [lrange $crowded 1 end]
  set loads {}
  foreach iterm [clock_loads $net] {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  set count [llength $loads]
  set groups [split_count $net]
  set size [expr {int(ceil($count / double($groups)))}]

  # cut the loads in order along their longer spread
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  for {set first 0} {$first < $count} {incr first $size} {
    set members [lrange $sorted $first [expr {$first + $size - 1}]]
    set name "clock_fanout_[incr added]"
    while {[$block findInst $name] != "NULL" || [$block findNet ${name}_clk] != "NULL"} {
      set name "clock_fanout_[incr added]"
    }
    set buffer [odb::dbInst_create $block $fanout_master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    if {[$net getNonDefaultRule] != "NULL"} {
      $output setNonDefaultRule [$net getNonDefaultRule]
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set size_members [llength $members]
    $buffer setLocation [expr {$sum_x / $size_members}] [expr {$sum_y / $size_members}]
    $buffer setPlacementStatus PLACED
    if {[split_count $output] > 1} {
      lappend crowded $output
    }
  }
  puts [format "  %-44s %3d loads on %d new buffers" [$net getName] $count $groups]
  if {$groups > $::fanout_limit} {
    lappend crowded $net
  }
}
puts "Clock fanout repair: $added buffers"
global_connect
