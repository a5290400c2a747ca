# Hold misses in shift mode

# Shift selects clk at the in_clk and spi_sck roots, so its hold paths differ from those that the
# repair session times. They are judged at one corner in a session of its own.
suppress_message STA 1212
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
report_worst_slack -min -digits 3

# list every register or macro pin under the margin
set margin $::env(ECO_HOLD_MARGIN)
set misses [dict create]
foreach path [sta::find_timing_paths -path_delay min -group_path_count 100000 -slack_max [expr {$margin * 1e-9}]] {
  set pin [$path pin]
  if {[$pin is_top_level_port]} {
    continue
  }
  dict set misses [get_full_name $pin] [expr {[$path slack] * 1e9}]
}

# write the list
set out [open $::env(ECO_OUTPUT) w]
dict for {name slack} $misses {
  puts $out [format "%s %.4f" $name $slack]
}
close $out
puts "eco: [dict size $misses] hold pins under $margin ns in [file rootname [file tail $::env(ECO_SDC)]] at [file rootname [file tail $::env(ECO_SPEF)]]"
