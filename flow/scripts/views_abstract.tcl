# Abstract and netlists of the chip

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)

# write the abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "views: wrote $::env(VIEW_LEF)"

# Leave out the cells that have no Liberty view or no signal pin (fillers, decaps, corners, bond
# pads). The antenna diodes stay, unlike in the flow's own final netlist, because the SPEF couples
# to their pins.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0 || [get_lib_cells -quiet */[$master getName]] == {}} {
      lappend physical_masters [$master getName]
    }
  }
}

# write the netlists
write_verilog -remove_cells $physical_masters $::env(VIEW_NETLIST)
puts "views: wrote $::env(VIEW_NETLIST)"
write_verilog -include_pwr_gnd -remove_cells $physical_masters $::env(VIEW_NETLIST_SUPPLY)
puts "views: wrote $::env(VIEW_NETLIST_SUPPLY)"
