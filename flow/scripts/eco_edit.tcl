# Functional change on the release database

source $::env(FLOW_SCRIPTS)/eco_common.tcl
suppress_message STA 1212
foreach lib $::env(ECO_LIBS_slow) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_SCRIPTS)/global_route_pre.tcl
source $::env(ECO_CONES)

# Database names escape the brackets of bus bits.
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}
proc find_or_create_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name $name]]
  }
  return $net
}
proc create_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  lappend ::eco_created $inst
  return $inst
}
proc output_net {inst net_name} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [find_or_create_net $net_name]
      }
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no output"
}
set eco_created {}
set tie_count 0
proc constant_net {value} {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set name eco_tie_$::tie_count
  incr ::tie_count
  return [output_net [create_inst $master $name] ${name}_net]
}

# Resolve one input of the patched cones: a net between copied gates, a constant, or the output
# of a release register, SRAM, pad or new cell.
proc source_net {source} {
  set kind [lindex $source 0]
  if {$kind eq "net"} {
    return [find_or_create_net [lindex $source 1]]
  }
  if {$kind eq "constant"} {
    return [constant_net [lindex $source 1]]
  }
  lassign $source kind leaf pin
  set inst [find_inst $leaf]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $leaf/$pin"
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [find_or_create_net eco_${leaf}_$pin]
  }
  if {[lsearch -exact $::eco_created $inst] >= 0} {
    return [$iterm getNet]
  }

  # Give the copied gates a buffer of their own on each release net that they read, so that the
  # release's nets gain one load each and every net that the repairs may change is a new one.
  set net [$iterm getNet]
  set name [$net getName]
  if {![dict exists $::tap_nets $name]} {
    # Take the tap from ahead of a repair buffer where the net has no room for another load.
    set source $net
    while {[net_loads $source] >= 8} {
      set driver [clock_net_driver $source]
      if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
        break
      }
      set source [[$driver findITerm A] getNet]
    }
    if {[net_loads $source] >= 8} {
      puts "eco: [$net getName] has no buffer ahead of it with room, so its tap makes [expr {[net_loads $net] + 1}] loads"
      set source $net
    } elseif {$source ne $net} {
      puts "eco: tap of [$net getName] taken from [$source getName] ahead of its buffers"
    }
    set net $source
    set tap eco_tap_[dict size $::tap_nets]
    set buffer [create_inst sg13g2_buf_2 $tap]
    [$buffer findITerm A] connect $net
    dict set ::tap_nets $name [output_net $buffer ${tap}_net]
  }
  return [dict get $::tap_nets $name]
}
set tap_nets [dict create]

# Remove the metal fill and the filler cells, which the final stage puts back.
puts "eco: removing [llength [$block getFills]] metal fill shapes"
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
eco_snapshot
remove_fillers
global_route -start_incremental

# List the gates that have no load in the release, such as the tree's dummy clock loads, which
# the sweep below keeps.
proc unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set unloaded_before [dict create]
foreach inst [$block getInsts] {
  if {[unloaded $inst]} {
    dict set unloaded_before [$inst getName] 1
  }
}
puts "eco: [dict size $unloaded_before] cells without a load in the release"

# Whether the nets on an instance's pins can take one more load within the fanout limit of 8
proc net_loads {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}
proc has_room {inst pins} {
  foreach pin $pins {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [net_loads $net] >= 8} {
      return 0
    }
  }
  return 1
}

# Create the new registers and the revision ties. A new flop takes the scan flop of the release,
# with its clock, reset and scan enable from a release register of the same clock gate.
set new_flops {}
foreach cell $eco_new_cells {
  lassign $cell name master pins
  if {[string match sg13g2_dfrbpq_* $master]} {
    set inst [create_inst [string map {dfrbpq sdfrbpq} $master] $name]
    set sibling {}
    foreach candidate [lindex [lsearch -inline -index 0 $pins CLK] 2] {
      set candidate [find_inst $candidate]
      if {[has_room $candidate {CLK RESET_B SCE}]} {
        set sibling $candidate
        break
      }
    }
    if {$sibling eq {}} {
      error "eco: no register on the clock of $name has room for one more load"
    }
    foreach entry $pins {
      lassign $entry pin kind value
      if {$kind eq "siblings"} {
        [$inst findITerm $pin] connect [[$sibling findITerm $pin] getNet]
      } else {
        [$inst findITerm $pin] connect [constant_net $value]
      }
    }
    [$inst findITerm SCE] connect [[$sibling findITerm SCE] getNet]
    output_net $inst [regsub {\$_[A-Z0-9_]+_$} $name ""]
    lappend new_flops [list $inst $sibling]
    puts "eco: flop $name on the clock of [$sibling getName]"
  } elseif {[string match *.u_revision.* $name]} {
    set inst [create_inst $master $name]
    if {[string match *.u_drive $name]} {
      regexp {g_bit\[([0-9]+)\]} $name -> bit
      output_net $inst u_core.u_registers.revision\[$bit\]
    }
  } else {
    error "eco: new cell $name of $master is not a flop or a revision tie"
  }
}

# Copy the gates of the changed cones.
foreach gate $eco_gates {
  lassign $gate name master inputs outputs
  set inst [create_inst $master $name]
  foreach output $outputs {
    lassign $output pin net
    [$inst findITerm $pin] connect [find_or_create_net $net]
  }
  foreach input $inputs {
    set pin [lindex $input 0]
    [$inst findITerm $pin] connect [source_net [lrange $input 1 end]]
  }
}

# Move each changed register input onto its new cone.
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [source_net [lrange $endpoint 2 end]]
}
puts "eco: [llength $eco_created] cells created, [dict size $tap_nets] of them buffers on release nets,\
  [llength $eco_endpoints] register inputs moved"

# Sweep the gates left without a load, repeating until none is left. Registers, the revision ties
# and the spares stay.
proc is_register {master} {
  return [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]
}
proc keep_cell {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::unloaded_before $name] || [string match u_core.u_registers.u_revision.* $name] || [string match spare_* $name]
                || [string match eco_spare_tie_* $name] || [$inst isDoNotTouch]}]
}
set swept 0
set swept_kinds [dict create]
set swept_names {}
while {1} {
  set removed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [is_register $master] || [keep_cell $inst]} {
      continue
    }
    if {[unloaded $inst]} {
      lappend removed $inst
    }
  }
  if {[llength $removed] == 0} {
    break
  }
  foreach inst $removed {
    dict incr swept_kinds [[$inst getMaster] getName]
    lappend swept_names [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr swept
  }
}
puts "eco: $swept gates swept without a load: $swept_kinds"
set out [open $::env(ECO_SWEPT) w]
puts $out [join [lsort $swept_names] \n]
close $out

# Free places in the rows, from every placed cell and hard blockage.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] $row]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
proc occupy {x0 y0 x1 y1} {
  set band [expr {$y0 / $::row_height}]
  while {$band * $::row_height < $y1} {
    dict lappend ::occupied $band [list $x0 $x1]
    incr band
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Find the free place of a given width nearest to a point (database units), searching outwards
# row by row.
proc free_place {x y width} {
  set candidates {}
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 >= $width} {
      set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
      lappend candidates [list [expr {abs($y0 - $y) + $dx}] $row]
    }
  }
  set best {}
  set best_cost 1e18
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate low_cost row
    if {$low_cost >= $best_cost} {
      break
    }
    lassign $row x0 y0 x1 y1 orient
    set dy [expr {abs($y0 - $y)}]
    set band [expr {$y0 / $::row_height}]
    set taken {}
    if {[dict exists $::occupied $band]} {
      set taken [lsort -integer -index 0 [dict get $::occupied $band]]
    }
    set start $x0
    foreach interval [concat $taken [list [list $x1 $x1]]] {
      lassign $interval left right
      set stop [expr {min($left, $x1)}]
      if {$stop - $start >= $width} {
        set want [expr {$x - $width / 2}]
        set want [expr {max($start, min($want, $stop - $width))}]
        set want [expr {$x0 + int(ceil(double($want - $x0) / $::site_width)) * $::site_width}]
        if {$want + $width <= $stop} {
          set cost [expr {$dy + abs($want + $width / 2 - $x)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $want $y0 $orient]
          }
        }
      }
      set start [expr {max($start, $right)}]
      if {$start >= $x1} {
        break
      }
    }
  }
  if {$best eq {}} {
    error "eco: no free place of [expr {$width / double($::dbu)}] um near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
  }
  return $best
}
proc place_cells {insts x y status} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [free_place $x $y $width] left bottom orient
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus $status
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr left [[$inst getMaster] getWidth]
  }
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set kept {}

# Place each revision bit's tie with the tie of the other value beside it, at the register that
# reads the bit. Both stay fixed, so that a metal-only change can swap them.
for {set bit 0} {$bit < 16} {incr bit} {
  set pair {}
  foreach kind {g_high g_low} {
    set drive [$block findInst [db_name u_core.u_registers.u_revision.g_bit\[$bit\].$kind.u_drive]]
    if {$drive ne "NULL"} {
      set pair [list $drive [find_inst u_core.u_registers.u_revision.g_bit\[$bit\].$kind.u_other]]
    }
  }
  if {$pair eq {}} {
    error "eco: no revision tie for bit $bit"
  }
  set reader [find_inst [lindex [lsearch -inline -glob -index 0 $eco_endpoints "*read_hold\\\[$bit\\\]*"] 0]]
  lassign [center $reader] x y
  place_cells $pair $x $y FIRM
  lappend kept {*}$pair
}
puts "eco: 16 revision tie pairs placed"

# Place each new flop beside the register whose clock it shares.
foreach entry $new_flops {
  lassign $entry inst sibling
  lassign [center $sibling] x y
  place_cells [list $inst] $x $y PLACED
}

# Place the copied gates and their tie cells at the middle of what they connect to, inputs first.
proc placed_center {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [center $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set waiting {}
foreach inst $eco_created {
  if {![$inst isPlaced]} {
    lappend waiting $inst
  }
}
while {[llength $waiting] > 0} {
  set left {}
  foreach inst $waiting {
    set point [placed_center $inst]
    if {$point eq {}} {
      lappend left $inst
      continue
    }
    place_cells [list $inst] {*}$point PLACED
  }
  if {[llength $left] == [llength $waiting]} {
    error "eco: [llength $left] new cells have no placed neighbour"
  }
  set waiting $left
}
puts "eco: new cells placed"

# Count the logic cells, leaving out ties, buffers and delay cells, and assign each to the region
# of its nearest register, since gate names carry no hierarchy.
set regions {
  update {u_core.u_update.* u_core.u_segment_close.* u_core.u_issue.*}
  band_north {u_core.u_band_north.*}
  band_south {u_core.u_band_south.*}
  registers_spi {u_core.u_registers.* u_core.u_spi_slave.* u_core.u_bist_controller.*}
  input_output {u_core.u_input_unit.* u_core.u_formatter.*}
}
set bin [expr {40 * $dbu}]
set register_bins [dict create]
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]]} {
    continue
  }
  set region {}
  dict for {name patterns} $regions {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set region $name
      }
    }
  }
  if {$region ne {}} {
    lassign [center $inst] x y
    dict lappend register_bins "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $y $region]
  }
}
proc nearest_region {x y} {
  set column [expr {$x / $::bin}]
  set line [expr {$y / $::bin}]
  for {set ring 1} {$ring <= 8} {incr ring} {
    set best {}
    set best_distance 1e18
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$line - $ring}]} {$j <= $line + $ring} {incr j} {
        if {![dict exists $::register_bins $i,$j]} {
          continue
        }
        foreach register [dict get $::register_bins $i,$j] {
          lassign $register rx ry region
          set distance [expr {abs($rx - $x) + abs($ry - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $region
          }
        }
      }
    }
    if {$best ne {}} {
      return $best
    }
  }
  return {}
}
set logic_count 0
set region_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^sg13g2_(tie|buf|dlygate)} [$master getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  incr logic_count
  lassign [center $inst] x y
  set region [nearest_region $x $y]
  if {$region ne {}} {
    dict lappend region_cells $region [list $x $y]
  }
}

# Spread the spare groups over each region in proportion to its logic, one group at each of
# evenly spaced cells along a serpentine walk of 50 um squares.
set spare_kinds {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1
  sg13g2_buf_1 sg13g2_dfrbp_1}
set spare_target [expr {round($::env(ECO_SPARE_SHARE) * $logic_count)}]
set groups [expr {int(ceil(double($spare_target) / [llength $spare_kinds]))}]
set placed_cells 0
dict for {region cells} $region_cells {
  incr placed_cells [llength $cells]
}
set group 0
set spare_report {}
dict for {region cells} $region_cells {
  set count [expr {max(1, round(double($groups) * [llength $cells] / $placed_cells))}]
  set square [expr {50 * $dbu}]
  set ordered {}
  foreach cell $cells {
    lassign $cell x y
    set line [expr {$y / $square}]
    set column [expr {$line % 2 ? -($x / $square) : $x / $square}]
    lappend ordered [list $line $column $x $y]
  }
  # lsort is stable, so the second sort keeps the serpentine order within each line
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $ordered [expr {int(([llength $ordered] - 1) * ($index + 0.5) / $count)}]] line column x y
    set members {}
    foreach kind $spare_kinds {
      lappend members [create_inst $kind spare_${group}_[regsub {^sg13g2_} $kind ""]]
    }
    # tie the inputs low, at most eight pins on each tie cell
    set ties {}
    set pins {}
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked]} {
          lappend pins $iterm
        }
      }
    }
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set name eco_spare_tie_${group}_[llength $ties]
      set tie [create_inst sg13g2_tielo $name]
      set net [output_net $tie ${name}_net]
      foreach iterm [lrange $pins $first [expr {$first + 7}]] {
        $iterm connect $net
      }
      lappend ties $tie
    }
    foreach inst [concat $members $ties] {
      place_cells [list $inst] $x $y FIRM
      lappend kept $inst
    }
    incr group
  }
  lappend spare_report "$region $count"
}
puts "eco: $group spare groups of [llength $spare_kinds] cells for $logic_count logic cells: $spare_report"

# Stitch each new flop into the shortest chain after its nearest register there, so that the
# chains stay within one flop of each other.
set chains [dict create]
set header {}
foreach line [split [string trim [exec cat $::env(ECO_CHAINS_IN)]] \n] {
  if {[string match #* $line]} {
    lappend header $line
    continue
  }
  lassign $line chain position kind name
  dict lappend chains $chain [list $kind $name]
}
foreach entry $new_flops {
  lassign $entry inst
  set shortest {}
  dict for {chain members} $chains {
    set flops [llength [lsearch -all -index 0 $members flop]]
    if {$shortest eq {} || $flops < $shortest_flops} {
      set shortest $chain
      set shortest_flops $flops
    }
  }
  set members [dict get $chains $shortest]
  lassign [center $inst] x y
  set best {}
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    lassign [lindex $members $index] kind name
    lassign [lindex $members [expr {$index + 1}]] next_kind next_name
    if {$kind ne "flop" || $next_kind ne "flop"} {
      continue
    }
    lassign [center [find_inst $name]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set next [find_inst [lindex $members [expr {$best + 1}] 1]]
  set scan_in [$next findITerm SCD]
  set net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SCD] connect $net
  $scan_in connect [output_net $inst unused]
  set name [regsub -all {\\} [$inst getName] ""]
  dict set chains $shortest [linsert $members [expr {$best + 1}] [list flop $name]]
  puts "eco: $name stitched into chain $shortest after [lindex $members $best 1]"
}
set out [open $::env(ECO_CHAINS_OUT) w]
puts $out [join $header \n]
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $out "$chain $position [lindex $member 0] [lindex $member 1]"
    incr position
  }
}
close $out

# List the new cells for the repair round, which leaves every other cell as it is.
set out [open $::env(ECO_NEW_CELLS) w]
foreach inst $eco_created {
  puts $out [$inst getName]
}
close $out

# Route the changed nets and write the database. The revision ties and the spares become
# dont_touch only once they are on the supplies, since global_connect skips such cells.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
eco_route_changes eco_edit route_edit_drc.rpt unrouted_edit.odb
puts "eco: edited database written"
