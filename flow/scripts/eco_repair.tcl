# Repair round on the routed database

suppress_message STA 1212
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Record every net's pins and every cell's place, so that only what the round changes is
# unrouted and legalised again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# read the routed parasitics at the slow corner
source $::env(FLOW_SCRIPTS)/eco_parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# open the routing
remove_fillers
source $::env(FLOW_SCRIPTS)/global_route_pre.tcl
global_route -start_incremental

# Split a driver's loads into groups by place, with a copy of the driver at the middle of each
# group. A copy keeps the stage count, so the clock arrivals below it stay close to the old ones.
proc split_driver {name groups} {
  set block [ord::get_db_block]
  set driver [$block findInst $name]
  set output [lindex [lmap iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} { set iterm } else { continue }
  }] 0]
  set net [$output getNet]
  set input_net [lindex [lmap iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { $iterm getNet } else { continue }
  }] 0]
  set loads [lmap iterm [$net getITerms] { if {$iterm eq $output} continue; set iterm }]
  set loads [lsort -command {apply {{a b} {
    set pa [$a getAvgXY]; set pb [$b getAvgXY]
    expr {[lindex $pa 2] == [lindex $pb 2] ? [lindex $pa 1] - [lindex $pb 1] : [lindex $pa 2] - [lindex $pb 2]}
  }}} $loads]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {![llength $members]} {
      break
    }
    set x 0
    set y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found px py
      incr x $px
      incr y $py
    }
    set copy [odb::dbInst_create $block [$driver getMaster] ${name}_split$group]
    $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block [$net getName]_split$group]
    $copy_net setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $copy_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $input_net
      }
    }
  }
  puts "eco: split $name into $groups drivers"
}

# split the clock buffers over the fanout limit
foreach name {clkbuf_0__37744_ clkbuf_0__37758_} {
  set loads [llength [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]]
  split_driver $name [expr {int(ceil($loads / 8.0))}]
}

# Split the leaf nets whose register clock pins are slow, to meet the clock slew limit at
# typical. The slow corner is loaded here, so the threshold is scaled up from 150 ps.
set slow_leaves {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {[lsearch -exact $slow_leaves $cell] < 0} {
      lappend slow_leaves $cell
    }
  }
}
foreach cell $slow_leaves {
  split_driver $cell 2
}

# Put a buffer beside each input pad whose core pin drives the long wire, because the pad's
# own output slew limit is 1.2 ns.
set core [$block getCoreArea]
foreach pad {u_pad_scan_en.u_cell u_pad_test_mode.u_cell} {
  set pin [$block findITerm $pad/p2c]
  lassign [$pin getAvgXY] found px py
  set x [expr {min(max($px, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($py, [$core yMin]), [$core yMax])}]
  set net [$pin getNet]
  set loads [lmap iterm [$net getITerms] { if {$iterm eq $pin} continue; get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name [string map {. _} $pad]_buffer
}

# Repair slew, capacitance and fanout, then setup. Parasitics are not estimated again, since
# that would replace the extracted ones. Changed nets get the placement estimate.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
report_worst_slack -max -digits 3

# Delay each pin that misses hold at either corner. Both lists come from sessions with one
# corner loaded, because the forwarded out_clk mixes corners when both are read.
set hold_pins [dict create]
foreach list_file $::env(ECO_HOLD_LISTS) {
  set in [open $list_file]
  while {[gets $in line] >= 0} {
    lassign $line name slack
    if {![dict exists $hold_pins $name] || [dict get $hold_pins $name] > $slack} {
      dict set hold_pins $name $slack
    }
  }
  close $in
}
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set count 0
dict for {name slack} $hold_pins {
  set cell [string map {[ \\[ ] \\]} [file dirname $name]]
  set pin [get_pins $cell/[file tail $name]]
  set index 0
  if {$slack > -0.1} {
    set index 1
  }
  set buffer eco_hold_$count
  insert_buffer -buffer_cell [lindex $delay_cells $index] -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net

  # step down to a shorter delay where setup would break
  while {[get_property $pin slack_max] < 0.05 && $index < [llength $delay_cells] - 1} {
    incr index
    replace_cell $buffer [lindex $delay_cells $index]
  }
  incr count
}
puts "eco: $count hold delay cells"

# repair what is left at the slow corner
repair_timing -hold -hold_margin 0.03 -setup_margin 0.05
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# legalise the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# count the nets whose pins changed or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend moved $inst
  }
}
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net])} {
    dict set touched [$net getName] 1
  }
}
puts "eco: [llength $moved] cells new, resized or moved, [dict size $touched] nets changed"

# Unroute every net, and route the whole design again from its guides. The router reads some
# stored paths at the SRAM pins back as diagonal wires and stops (DRT-1010). With only those
# and the changed nets unrouted, it started from 290,000 violations that did not clear.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# route the changes
global_route -end_incremental
set route_args [list -output_drc $::env(ECO_WORK)/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# repair antennas in the same session, as the route stage does
set round 0
while {[check_antennas] && $round < $::env(ECO_ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
if {![design_is_routed]} {
  error "eco: unrouted nets left"
}

# fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUTPUT)
