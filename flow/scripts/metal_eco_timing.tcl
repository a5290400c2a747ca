# Release 1.3 timing summary

suppress_message STA 1212
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set mode [file rootname [file tail $::env(ECO_SDC)]]
set corner [file rootname [file tail $::env(ECO_SPEF)]]

# worst slack of the design and of the paths through the new nets
set new_nets [get_nets eco13_*]
if {[llength $new_nets] == 0} {
  error "eco13 timing: no eco13_* net in the database"
}
foreach {delay kind} {max setup min hold} {
  set design [sta::worst_slack_cmd $delay]
  set paths [find_timing_paths -path_delay $delay -through $new_nets -group_path_count 1]
  if {[llength $paths] == 0} {
    error "eco13 timing: no $kind path through the new nets in $mode at $corner"
  }
  set slack [[lindex $paths 0] slack]
  puts [format "eco13 timing: %s %s %s worst %.3f ns, through the new nets %.3f ns" $mode $corner $kind \
    [expr {$design * 1e9}] [expr {$slack * 1e9}]]
}
report_checks -path_delay min_max -through $new_nets -format full_clock_expanded -digits 3
