# Clock pin slew and SRAM output load

# usage: REPORT_DB=final.odb REPORT_SPEF=x.spef REPORT_LIBS="..." REPORT_SDC=func.sdc openroad -exit scripts/report_pins.tcl
source [file join [file dirname [file normalize [info script]]] report_load.tcl]

# worst clock pin slews of registers and macros
set slews {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK] [get_pins -hierarchical */A_BIST_CLK]] {
  set slew [get_property $pin slew_max_rise]
  if {$slew ne ""} {
    lappend slews [list $slew [get_full_name $pin]]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
puts "clock pins: [llength $slews]"
foreach entry [lrange $slews 0 4] {
  puts [format "clock pin slew %.3f ns %s" {*}$entry]
}

# worst SRAM output loads against the SRAM's 0.064 pF
set loads {}
foreach pin [get_pins -hierarchical *u_macro/A_DOUT*] {
  set net [get_full_name [get_nets -of_objects $pin]]
  sta::with_output_to_variable text [list report_net -digits 4 $net]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no capacitance for $net"
  }
  lappend loads [list [expr {$high eq "" ? $low : $high}] [get_full_name $pin]]
}
set loads [lsort -real -decreasing -index 0 $loads]
puts "SRAM outputs: [llength $loads]"
foreach entry [lrange $loads 0 4] {
  puts [format "SRAM output load %.4f pF, margin %.4f pF, %s" [lindex $entry 0] [expr {0.064 - [lindex $entry 0]}] \
    [lindex $entry 1]]
}
