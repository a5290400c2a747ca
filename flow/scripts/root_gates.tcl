# Root clock gates

source $::env(FLOW_SCRIPTS)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the clk pad
set clk_net [[$block findBTerm clk] getNet]
foreach iterm [$clk_net getITerms] {
  set clk_pad [$iterm getInst]
}
set pad_box [$clk_pad getBBox]
set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]

# find the root gates u_core.u_gate_*
set root_gates {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_gate_* [$inst getName]] && [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend root_gates $inst
  }
}
puts "Root clock gates: [llength $root_gates]"
if {[llength $root_gates] == 0} {
  error "no root clock gates u_core.u_gate_* found"
}

# Fix the root gates in the third row from the top of the core, centred under the clk pad.
set gate_y [expr {round([snap_y [expr {$::core_y1 - 3 * $::row_height}]] * $dbu)}]
set row_orient R0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $gate_y} {
    set row_orient [$row getOrient]
  }
}
set total 0
foreach gate $root_gates {
  incr total [[$gate getMaster] getWidth]
}
set site [expr {round($::site_width * $dbu)}]
set x [expr {($pad_x - $total / 2) / $site * $site}]
foreach gate $root_gates {
  $gate setOrient $row_orient
  $gate setLocation $x $gate_y
  $gate setPlacementStatus FIRM
  puts [format "  %s at (%.2f, %.2f)" [$gate getName] [expr {double($x) / $dbu}] [expr {double($gate_y) / $dbu}]]
  incr x [[$gate getMaster] getWidth]
}
