# Cells of the clk network and the delay cells that balance it

# usage: REPORT_DB=final.odb REPORT_SPEF=x.spef REPORT_LIBS="..." REPORT_SDC=func.sdc \
#   openroad -exit scripts/report_clock_cells.tcl
# A cell belongs to the network when clk reaches its output as a clock. Delay cells are those that
# the tree step and the repair stage put in for balance (named clock_delay_*), and any
# sg13g2_dlygate cell in the network; each one's delay is its output's late arrival less its
# input's, at the corner of the views read.
source [file join [file dirname [file normalize [info script]]] report_load.tcl]

set network [dict create]
set delay_count [dict create]
set delay_sum [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv|dlygate|mux2|slgcp|lgcp)} $master]} {
    continue
  }
  set name [$inst getName]
  set output [expr {[regexp {gcp} $master] ? "GCLK" : ([string match sg13g2_inv* $master] ? "Y" : "X")}]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/$output]
  if {$pin eq "" || [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} {
    continue
  }
  dict incr network $master
  if {[string match clock_delay_* $name] || [string match sg13g2_dlygate* $master]} {
    set input [get_pins [string map {[ \\[ ] \\]} $name]/A]
    set delay [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
    dict incr delay_count $master
    dict set delay_sum $master [expr {[dict exists $delay_sum $master] ? [dict get $delay_sum $master] + $delay : $delay}]
  }
}
set total 0
dict for {master count} $network {
  incr total $count
}
puts "clock network cells: $total"
foreach master [lsort [dict keys $network]] {
  puts [format "  %-24s %5d" $master [dict get $network $master]]
}
set count 0
set sum 0.0
foreach master [lsort [dict keys $delay_count]] {
  puts [format "delay cells %-24s %5d, %.3f ns in all" $master [dict get $delay_count $master] [dict get $delay_sum $master]]
  incr count [dict get $delay_count $master]
  set sum [expr {$sum + [dict get $delay_sum $master]}]
}
puts [format "delay cells: %d, %.3f ns in all" $count $sum]
