# Constraints of one mode as the final database resolves them

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)

# read the mode with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(VIEW_SOURCE_SDC)

# write the resolved constraints
write_sdc -no_timestamp $::env(VIEW_SDC)
puts "views: wrote $::env(VIEW_SDC)"
