# Release 1.3 final files

# the flow's helpers, for its list of physical-only cells
set ::env(REPORTS_DIR) $::env(ECO13_WORK)
source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO13_INPUT)

# Check the antennas of the whole chip. A violation must be mended by another layer, since a diode
# is a cell.
set violations [check_antennas -report_file $::env(ECO13_WORK)/antenna.rpt]
if {$violations} {
  error "eco13 final: $violations antenna violations, see $::env(ECO13_WORK)/antenna.rpt"
}
puts "eco13 final: no antenna violation"

# write the database, then the DEF and netlist as the release's final stage writes them
write_db $::env(ECO13_OUTPUT)
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO13_DEF)
write_verilog $::env(ECO13_VERILOG) -remove_cells [find_physical_only_masters]
puts "eco13 final: database, DEF and netlist written"
