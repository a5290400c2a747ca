# Floorplan geometry

set ::sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set ::sram_width 784.48
set ::sram_height 336.46
set ::alley_width 130.0
set ::band_north 200.0
set ::band_south 200.0
set ::site_width 0.48
set ::row_height 3.78

# read the core as initialize_floorplan snapped it to whole rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_x0 [expr {double([$core xMin]) / $dbu}]
set ::core_y0 [expr {double([$core yMin]) / $dbu}]
set ::core_x1 [expr {double([$core xMax]) / $dbu}]
set ::core_y1 [expr {double([$core yMax]) / $dbu}]
set ::die_side [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Snap a core coordinate down to the site or row grid.
proc snap_x {x} {
  set steps [expr {floor(($x - $::core_x0) / $::site_width)}]
  return [expr {$::core_x0 + $steps * $::site_width}]
}
proc snap_y {y} {
  set steps [expr {floor(($y - $::core_y0) / $::row_height)}]
  return [expr {$::core_y0 + $steps * $::row_height}]
}

# space the macro columns and alleys across the core
set side_margin [expr {($::core_x1 - $::core_x0 - 3 * $::sram_width - 2 * $::alley_width) / 2.0}]
for {set column 0} {$column < 3} {incr column} {
  set ::column_x($column) [snap_x [expr {$::core_x0 + $side_margin + $column * ($::sram_width + $::alley_width)}]]
}
set ::alley_west_x [expr {$::column_x(0) + $::sram_width + $::alley_width / 2.0}]
set ::alley_east_x [expr {$::column_x(1) + $::sram_width + $::alley_width / 2.0}]

# Stack the macro rows from the top. B0 and B3 stand two rows inside the core edge, because a macro on the
# edge cuts the outer rail into pieces that the grid cannot reach. The bands take what is left.
set edge [expr {2 * $::row_height}]
set ::row_y(0) [snap_y [expr {$::core_y1 - $edge - $::sram_height}]]
set ::row_y(1) [snap_y [expr {$::row_y(0) - $::band_north - $::sram_height}]]
set ::row_y(3) [expr {$::core_y0 + $edge}]
set ::row_y(2) [snap_y [expr {$::row_y(3) + $::sram_height + $::band_south + $::row_height - 0.01}]]

# turn every pin edge towards its band
set ::row_orient(0) R0
set ::row_orient(1) MX
set ::row_orient(2) R0
set ::row_orient(3) MX
