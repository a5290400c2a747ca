# Hold misses at one corner

# Judge each corner in a session of its own. With two corners loaded the forwarded out_clk
# mixes their latencies and shows hold misses at out_* that sign-off does not see.
suppress_message STA 1212
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
source $::env(FLOW_SCRIPTS)/eco_parasitics.tcl

# List every register or macro pin under the margin. The flow constraints leave scan_en free,
# so that shift paths are judged too, but the shift constraints select other clock paths.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set margin $::env(ECO_HOLD_MARGIN)
set misses [dict create]
foreach path [sta::find_timing_paths -path_delay min -group_path_count 100000 -slack_max [expr {$margin * 1e-9}]] {
  set pin [$path pin]
  if {[$pin is_top_level_port]} {
    continue
  }
  dict set misses [get_full_name $pin] [expr {[$path slack] * 1e9}]
}
report_worst_slack -min -digits 3

# write the list
set out [open $::env(ECO_OUTPUT) w]
dict for {name slack} $misses {
  puts $out [format "%s %.4f" $name $slack]
}
close $out
puts "eco: [dict size $misses] hold pins under $margin ns at $::env(ECO_CORNER)"
