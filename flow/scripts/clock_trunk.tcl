# Clock trunk

source $::env(FLOW_SCRIPTS)/geometry.tcl

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_nets {}
set ::tap_nets {}

# Band of a point, from the macro rows: 0 north, 1 centre, 2 south.
proc band_of {y} {
  if {$y >= $::row_y(1) + $::sram_height - 10.0} {
    return 0
  }
  if {$y <= $::row_y(2) + 10.0} {
    return 2
  }
  return 1
}

# Macro column of a point, split at the alley centres.
proc column_of {x} {
  if {$x < $::alley_west_x} {
    return 0
  }
  if {$x < $::alley_east_x} {
    return 1
  }
  return 2
}

# Registers and macros go on taps of their own, so that their arrival can be moved apart from the
# clock gates and muxes that share the branch.
proc sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^sg13g2_(sdf|df|dl)} [$master getName]]} {
    return register
  }
  return gate
}

proc add_buffer {name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set output_net [odb::dbNet_create $block "${name}_clk"]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation [expr {round([snap_x $x] * $::dbu)}] [expr {round([snap_y $y] * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $output_net
}

# centre of each band along the west alley, where the trunk drops its taps
set ::band_y(0) [expr {($::row_y(1) + $::sram_height + $::row_y(0)) / 2.0}]
set ::band_y(1) [expr {($::row_y(2) + $::sram_height + $::row_y(1)) / 2.0}]
set ::band_y(2) [expr {($::row_y(3) + $::sram_height + $::row_y(2)) / 2.0}]

# Build one trunk from a strong buffer beside the root, one repeater in the west alley at each band
# down to the lowest band served, and a tap for each group of sinks in a band and column.
proc build_trunk {name root_net sinks root_x root_y} {
  set groups [dict create]
  set lowest 0
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set band [band_of $y]
    set key [list $band [column_of $x] [sink_kind $iterm]]
    dict lappend groups $key [list $iterm $x $y]
    set lowest [expr {max($lowest, $band)}]
  }

  set net [add_buffer ${name}_root $root_net $root_x [expr {$root_y - $::row_height}]]
  lappend ::trunk_nets $net
  for {set band 0} {$band <= $lowest} {incr band} {
    set node($band) [add_buffer ${name}_band$band $net $::alley_west_x $::band_y($band)]
    set net $node($band)
    lappend ::trunk_nets $net
  }

  dict for {key members} $groups {
    lassign $key band column kind
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength $members]
    set tap [add_buffer ${name}_tap${band}${column}_$kind $node($band) \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $tap
    }
    lappend ::tap_nets $tap
    puts [format "  %-28s %4d sinks at (%.0f, %.0f)" [$tap getName] $count [expr {$sum_x / $count}] \
      [expr {$sum_y / $count}]]
  }
}

# find the clk pad and the root gates beside it
set pad_net [[$block findBTerm clk] getNet]
foreach iterm [$pad_net getITerms] {
  if {[[$iterm getMTerm] getIoType] == "INOUT"} {
    set clk_pad [$iterm getInst]
  }
}
set core_clk [[$clk_pad findITerm p2c] getNet]
set root_gates {}
foreach iterm [$core_clk getITerms] {
  if {[string match u_core.u_gate_* [[$iterm getInst] getName]]} {
    lappend root_gates [$iterm getInst]
  }
}
puts "Clock trunk from [$core_clk getName], [llength $root_gates] root gates"

# Collect the input pins of a net except the listed instances.
proc net_sinks {net skip} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] == "INPUT" && [lsearch -exact $skip [$iterm getInst]] < 0} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Move each leaf clock gate to the middle of its registers, because the placer leaves it beside
# its enable logic, often a band away from the registers that it clocks.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]] || [lsearch -exact $root_gates $inst] >= 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks [net_sinks [[$inst findITerm GCLK] getNet] {}]
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [$box xMin]}]
    set sum_y [expr {$sum_y + [$box yMin]}]
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set x [snap_x [expr {$sum_x / [llength $sinks] / $::dbu}]]
  set y [snap_y [expr {$sum_y / [llength $sinks] / $::dbu}]]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  incr moved_gates
}
puts "Leaf clock gates moved to their registers: $moved_gates"

# Ungated branch. The root gates stay on the pad net so that they see the earliest edge.
set gate_box [[lindex $root_gates 0] getBBox]
set root_x [expr {double([$gate_box xMin]) / $::dbu}]
set root_y [expr {double([$gate_box yMin]) / $::dbu}]
build_trunk clock_free $core_clk [net_sinks $core_clk $root_gates] $root_x $root_y

# gated branches, one trunk behind each root gate
foreach gate $root_gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set box [$gate getBBox]
  regsub {^u_core\.u_gate_([a-z0-9]+).*} [$gate getName] {clock_\1} name
  build_trunk $name $gate_net [net_sinks $gate_net {}] [expr {double([$box xMin]) / $::dbu}] \
    [expr {double([$box yMin]) / $::dbu}]
}

# Route the trunk at double width and spacing, because its nets run up to 3 mm.
create_ndr -name clock_trunk \
  -width {Metal2:0.4 Metal3:0.4 Metal4:0.4 Metal5:0.4} \
  -spacing {Metal2:0.42 Metal3:0.42 Metal4:0.42 Metal5:0.42}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Give the in_clk and spi_sck root muxes the stronger cell. The RTL's sg13g2_mux2_1 puts 0.27 ns
# of slew on its output and takes 0.53 ns with the root buffer behind it, which makes their
# registers the latest in shift.
foreach inst [$block getInsts] {
  if {[string match *_mux.u_cell [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
  }
}

# Leaf trees: the taps, every leaf clock gate and both clock root muxes. Nets not listed here
# keep the trunk as it was built.
set leaf_nets {}
foreach net $::tap_nets {
  lappend leaf_nets [$net getName]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $root_gates $inst] >= 0} {
    continue
  }
  if {[string match *lgcp* $master]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[string match *_mux.u_cell [$inst getName]]} {
    lappend leaf_nets [[[$inst findITerm X] getNet] getName]
  }
}
puts "Leaf clock nets: [llength $leaf_nets]"

# keep the list for the balancing step after the tree
set list_file [open $::env(RESULTS_DIR)/clock_leaf_nets.txt w]
puts $list_file [join $leaf_nets \n]
close $list_file

global_connect

# Estimate clock wires on Metal4, where global routing puts every clock net.
set_wire_rc -clock -layer Metal4

set ::env(CTS_ARGS) [list -clk_nets $leaf_nets -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 300 -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -apply_ndr none -repair_clock_nets]
