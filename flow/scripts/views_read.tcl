# Read-back of the timing views

# read the chip models
if {[info exists ::env(READ_MODELS)]} {
  foreach model $::env(READ_MODELS) {
    read_liberty $model
    set library [file rootname [file tail $model]]
    set pins [get_lib_pins -quiet $library/newburgh_chip/*]
    if {[llength $pins] == 0} {
      error "views: no pins of newburgh_chip in $model"
    }
    puts "views: read $model, newburgh_chip with [llength $pins] pins"
  }
}

# read and link the netlist
if {[info exists ::env(READ_NETLIST)]} {
  foreach lib $::env(READ_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(READ_NETLIST)
  link_design newburgh_chip
  set instances [get_cells -hierarchical *]
  puts "views: read $::env(READ_NETLIST), [llength $instances] instances, [llength [get_ports *]] ports"
}

# annotate the parasitics
if {[info exists ::env(READ_SPEF)]} {
  read_spef $::env(READ_SPEF)
  puts "views: read $::env(READ_SPEF)"
  report_parasitic_annotation
}

# read the constraints
if {[info exists ::env(READ_SDC)]} {
  read_sdc $::env(READ_SDC)
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  puts "views: read $::env(READ_SDC), clocks [join $clocks {, }]"
}
