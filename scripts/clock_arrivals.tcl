# Clock arrivals at the core clock sinks

set clock_name $::env(CLOCK_NAME)
set output [open $::env(CLOCK_OUTPUT) w]

# read the views of one corner
foreach lib $::env(CLOCK_LIBERTY) {
  read_liberty $lib
}

# read the layout, or a netlist for the test cases
if {[info exists ::env(CLOCK_DATABASE)]} {
  read_db $::env(CLOCK_DATABASE)
} else {
  foreach lef $::env(CLOCK_LEF) {
    read_lef $lef
  }
  read_verilog $::env(CLOCK_NETLIST)
  link_design $::env(CLOCK_TOP)
}

# read the mode with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# annotate parasitics
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics eq "spef"} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted $::env(CLOCK_SPEF)"
} elseif {$parasitics eq "estimate"} {
  source $::env(CLOCK_SET_RC)
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "no global route in the database ($message), estimating from placement"
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  } else {
    set parasitics "estimated from global routing"
  }
} elseif {$parasitics ne "none"} {
  error "unknown parasitics setting $parasitics"
}
puts $output "parasitics\t$parasitics"

# find the clock
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
  error "no clock $clock_name in $::env(CLOCK_SDC)"
}
set fall_time [expr {[lindex [$clock waveform] 1] * 1e9}]
puts $output "period\t[$clock period]"

# Set the unused spare cells aside and list every connected spare output. The spares that the
# ECO connected come in CLOCK_USED_SPARES and stay in the design as ordinary cells.
set used_spares {}
if {[info exists ::env(CLOCK_USED_SPARES)]} {
  set used_spares $::env(CLOCK_USED_SPARES)
}
set spare_cells 0
set spare_registers 0
set found_used {}
foreach cell [get_cells -quiet spare_*] {
  set name [get_full_name $cell]
  set used [expr {$name in $used_spares}]
  if {$used} {
    lappend found_used $name
  } else {
    incr spare_cells
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    # An open output gives the name NULL rather than an empty list.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    puts $output "spare_output\t$name\t[get_property $pin lib_pin_name]\t[get_full_name $net]\t$loads"
  }
}
foreach name $used_spares {
  puts $output "used_spare\t$name\t[expr {$name in $found_used}]"
}

# collect every register clock pin and the macro clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[string match spare_* $name] && $name ni $used_spares} {
    incr spare_registers
    continue
  }
  set master [get_property $cell ref_name]
  if {![string match *lgcp* $master] && $master ne $::env(CLOCK_MACRO)} {
    lappend sinks [list register $pin]
  }
}
puts $output "spares\t$spare_cells\t$spare_registers"
foreach cell [get_cells -quiet -filter "ref_name == $::env(CLOCK_MACRO)" *] {
  foreach name {A_CLK A_BIST_CLK} {
    lappend sinks [list macro [get_pins [get_full_name $cell]/$name]]
  }
}

# find the pad output behind the clock port
foreach pin [get_pins -quiet -of_objects [get_nets -quiet $clock_name]] {
  set cell [get_cells -of_objects $pin]
  if {![string match sg13g2_IOPad* [get_property $cell ref_name]]} {
    continue
  }
  foreach pad_pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    lappend sinks [list pad $pad_pin]
  }
}
puts "[llength $sinks] register, macro and pad pins"

# Read the rising transition at each sink from the clock's own tags only, because other
# clocks can reach the same pin, and subtract the edge time for a tag of the falling edge.
# Tags of a generated clock's source path are left out.
proc sink_latency {pin clock_name fall_time} {
  set latest ""
  set others {}
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL"} {
      continue
    }
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set tag [$path tag]
      if {[string match "* (genclk) *" $tag]} {
        continue
      }
      if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) \(clock (?:prop|ideal)\)} $tag -> clock edge]} {
        if {[string match "* (clock *" $tag]} {
          error "cannot read the tag $tag at [get_full_name $pin]"
        }
        continue
      }
      if {$clock ne $clock_name} {
        if {$clock ni $others} {
          lappend others $clock
        }
        continue
      }
      set latency [expr {[$path arrival] * 1e9 - ($edge eq "v" ? $fall_time : 0.0)}]
      if {$latest eq "" || $latency > $latest} {
        set latest $latency
      }
    }
    $iterator finish
  }
  return [list $latest [join $others ,]]
}

# read the arrivals with the SDC's derates, then without them
sta::find_timing -full_update
set derated {}
foreach sink $sinks {
  lappend derated [lindex [sink_latency [lindex $sink 1] $clock_name $fall_time] 0]
}
unset_timing_derate
sta::find_timing -full_update
foreach sink $sinks value $derated {
  lassign $sink kind pin
  lassign [sink_latency $pin $clock_name $fall_time] nominal others
  puts $output "sink\t$kind\t[get_full_name $pin]\t$nominal\t$value\t$others"
}
close $output
