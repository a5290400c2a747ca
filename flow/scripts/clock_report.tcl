# Clock insertion and skew

# Read the late clk arrival at every register and macro clock pin, since report_clock_skew also
# counts the clock gates' enable checks. With several corners loaded the late one is the slow one.
set sinks [concat [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "is_clock"] \
  [get_pins -quiet -of_objects [all_registers -level_sensitive] -filter "is_clock"] \
  [get_pins -quiet */A_CLK] [get_pins -quiet */A_BIST_CLK]]
set arrivals {}
foreach pin $sinks {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[lsearch -exact $clocks clk] < 0} {
    continue
  }
  lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set arrivals [lsort -real -index 1 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
puts [format "clk sinks %d: insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
  [llength $arrivals] [lindex $latest 1] [lindex $latest 0] [lindex $earliest 1] \
  [lindex $earliest 0] [expr {[lindex $latest 1] - [lindex $earliest 1]}]]

# list the extremes
foreach entry [lrange $arrivals 0 4] {
  puts [format "  early %.3f %s" [lindex $entry 1] [lindex $entry 0]]
}
foreach entry [lrange $arrivals end-4 end] {
  puts [format "  late  %.3f %s" [lindex $entry 1] [lindex $entry 0]]
}
