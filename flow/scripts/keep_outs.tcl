# Keep-outs around the SRAMs

source $::env(FLOW_SCRIPTS)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set margin [expr {round($halo * $dbu)}]

# keep cells off the macro edges
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $::sram_master} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}

# Keep the placer out of the alleys beside the macro rows with soft blockages, so that their
# tracks stay free for the buses between the bands. Repair and clock buffers may still go there.
dict for {y_min macros} $rows {
  set macros [lsort -integer -index 0 $macros]
  for {set left 0} {$left < [llength $macros] - 1} {incr left} {
    lassign [lindex $macros $left] left_x0 left_x1 y_max
    lassign [lindex $macros [expr {$left + 1}]] right_x0
    set blockage [odb::dbBlockage_create $block [expr {$left_x1 + $margin}] [expr {$y_min - $margin}] \
      [expr {$right_x0 - $margin}] [expr {$y_max + $margin}]]
    $blockage setSoft
  }
}
