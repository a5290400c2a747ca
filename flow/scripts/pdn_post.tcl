# Routing keep-outs over the SRAMs

source $::env(FLOW_SCRIPTS)/geometry.tcl

# The macros block Metal1 to Metal4 themselves. Block Metal5 for signals too, so that only the
# grid passes over them.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $::sram_master} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr count
  }
}
puts "Metal5 signal keep-out over $count macros"
