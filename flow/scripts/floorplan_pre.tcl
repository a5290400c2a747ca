# Revision ties

# Keep each revision bit's tie pair out of the dead logic sweep and the tie fanout repair, which
# would drop the open tie and give the bit a new one. floorplan_post.tcl releases them before the
# power grid.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_core.u_registers.u_revision.* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
