# Read a database for a report: the views of one corner, its extracted parasitics and the
# constraints of one mode with the tree built (REPORT_LIBS, REPORT_DB, REPORT_SPEF, REPORT_SDC).
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
