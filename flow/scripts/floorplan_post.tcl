# Scan flops and revision ties

# release the revision ties, since global_connect skips dont_touch cells
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_core.u_registers.u_revision.* [$inst getName]]} {
    $inst setDoNotTouch 0
    incr revision_ties
  }
}
if {$revision_ties != 32} {
  error "floorplan: $revision_ties revision ties kept, 32 expected"
}

# swap flops for scan flops before the power grid exists
set_dft_config -max_length 2000 -clock_mixing clock_mix
scan_replace
