# SRAM placement

source $::env(FLOW_SCRIPTS)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The north band holds banks 0 (even) and 1 (odd), the south band banks 2 and 3.
set name_pattern {u_band_(north|south)\.u_(even|odd)_column(\d)}

# place the macro of bank b, column c in row b
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $::sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp $name_pattern $name -> band parity column]} {
    error "macro $name does not name its band, bank and column"
  }
  set bank [expr {($band == "south" ? 2 : 0) + ($parity == "odd" ? 1 : 0)}]
  set x $::column_x($column)
  set y $::row_y($bank)
  place_macro -macro_name $name -location [list $x $y] -orientation $::row_orient($bank)
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "bank %d column %d  %-3s (%.2f, %.2f)  %s" $bank $column $::row_orient($bank) \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $name]
  incr placed
}
if {$placed != 12} {
  error "found $placed macros of $::sram_master, expected 12"
}
