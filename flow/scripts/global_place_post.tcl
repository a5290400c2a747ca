# Scan chains and revision tie pairs

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Put each revision bit's open tie just right of its driver, so that legalization keeps the pair
# side by side and a metal-only change can move the bit from one to the other.
set block [ord::get_db_block]
set pairs 0
for {set bit 0} {$bit < 16} {incr bit} {
  foreach kind {g_high g_low} {
    set prefix [format {u_core.u_registers.u_revision.g_bit\[%d\].%s} $bit $kind]
    set drive [$block findInst $prefix.u_drive]
    if {$drive eq "NULL"} {
      continue
    }
    set other [$block findInst $prefix.u_other]
    if {$other eq "NULL"} {
      error "revision ties: bit $bit has no open tie"
    }
    lassign [$drive getLocation] x y
    $other setLocation [expr {$x + [[$drive getMaster] getWidth]}] $y
    $other setPlacementStatus PLACED
    incr pairs
  }
}
if {$pairs != 16} {
  error "revision ties: $pairs pairs found, 16 expected"
}
puts "Revision ties: $pairs pairs placed"
