# Revision tie pairs

# Set each revision bit's open tie beside its driver on the driver's row, and fix both with
# FIRM, so that later placement and repair leave the pair side by side for a metal-only change.
# Detailed placement moves the open tie freely, since it has no net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drives {}
for {set bit 0} {$bit < 16} {incr bit} {
  foreach kind {g_high g_low} {
    set prefix [format {u_core.u_registers.u_revision.g_bit\[%d\].%s} $bit $kind]
    set drive [$block findInst $prefix.u_drive]
    if {$drive ne "NULL"} {
      lappend drives [list $bit $drive [$block findInst $prefix.u_other]]
    }
  }
}
if {[llength $drives] != 16} {
  error "revision ties: [llength $drives] pairs found, 16 expected"
}

# collect the fixed cells near the ties, which the open ties must not cover
set low_x [expr {2 ** 31}]
set high_x 0
set low_y [expr {2 ** 31}]
set high_y 0
foreach entry $drives {
  set box [[lindex $entry 1] getBBox]
  set low_x [expr {min($low_x, [$box xMin] - 100 * $dbu)}]
  set high_x [expr {max($high_x, [$box xMax] + 100 * $dbu)}]
  set low_y [expr {min($low_y, [$box yMin] - 100 * $dbu)}]
  set high_y [expr {max($high_y, [$box yMax] + 100 * $dbu)}]
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $low_x && [$box xMin] < $high_x && [$box yMax] > $low_y && [$box yMin] < $high_y} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach entry $drives {
  set box [[lindex $entry 1] getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_free {x0 y0 x1 y1} {
  foreach box $::revision_taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}
set ::revision_taken $taken

# try the sites right of the driver first, then left, one tie width further each time
foreach entry $drives {
  lassign $entry bit drive other
  set box [$drive getBBox]
  set width [[$other getMaster] getWidth]
  set height [[$other getMaster] getHeight]
  set y [$box yMin]
  set placed 0
  for {set step 0} {$step < 8 && !$placed} {incr step} {
    foreach x [list [expr {[$box xMax] + $step * $width}] [expr {[$box xMin] - ($step + 1) * $width}]] {
      if {[is_free $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
        $other setOrient [$drive getOrient]
        $other setLocation $x $y
        $other setPlacementStatus FIRM
        $drive setPlacementStatus FIRM
        lappend ::revision_taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    error "revision ties: no free site beside the driver of bit $bit"
  }
}

# legalize the cells that the open ties now cover
detailed_placement
check_placement -verbose
puts "Revision ties: 16 pairs side by side"
