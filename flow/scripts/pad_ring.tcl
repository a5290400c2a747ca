# Pad ring

source $::env(FLOW_SCRIPTS)/geometry.tcl

set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set ::pad_pitch 86.0

# connect the pad supply pins
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Find the pad cell of a port through its net, or of a supply pad through its wrapper name.
proc pad_instance {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port != "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
    }
    error "no pad cell on port $name"
  }
  foreach inst [$block getInsts] {
    if {[string match "${name}.*" [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "no supply pad $name"
}

# Place pads on a row at a fixed pitch, the first centred at start (um from the die origin).
# place_pad takes the lower end of the pad.
proc place_group {row start names} {
  set centre $start
  foreach name $names {
    set location [expr {$centre - $::env(IO_WIDTH) / 2.0}]
    place_pad -row $row -location $location [pad_instance $name]
    set centre [expr {$centre + $::pad_pitch}]
  }
}

# place the north side, west to east, with clk above the west alley
place_group IO_NORTH 700 {u_pad_vdd_north_0}
place_group IO_NORTH [expr {round($::alley_west_x)}] {clk}
place_group IO_NORTH 1700 {u_pad_vss_north}
place_group IO_NORTH 2150 {u_pad_iovdd_north u_pad_iovss_north}
place_group IO_NORTH 2750 {u_pad_vdd_north_1}

# place the east side, bottom to top, one pad every 86 um
set east_names {}
foreach bit {0 1 2 3 4} { lappend east_names out_data\[$bit\] }
lappend east_names u_pad_vss_east_0
foreach bit {5 6 7 8} { lappend east_names out_data\[$bit\] }
lappend east_names u_pad_iovss_east
foreach bit {9 10 11} { lappend east_names out_data\[$bit\] }
lappend east_names out_valid out_clk out_first u_pad_vdd_east
foreach bit {12 13 14 15 16} { lappend east_names out_data\[$bit\] }
lappend east_names u_pad_iovdd_east
foreach bit {17 18 19 20} { lappend east_names out_data\[$bit\] }
lappend east_names u_pad_vss_east_1
foreach bit {21 22 23} { lappend east_names out_data\[$bit\] }
set east_start [expr {($::die_side - ([llength $east_names] - 1) * $::pad_pitch) / 2.0}]
place_group IO_EAST [expr {round($east_start)}] $east_names

# place the south side, west to east, with SPI, reset and test below the east alley
place_group IO_SOUTH 700 {u_pad_vdd_south_0}
place_group IO_SOUTH 1250 {u_pad_vss_south}
set south_names {spi_sck spi_csn spi_mosi spi_miso rst_n test_mode scan_en}
set south_start [expr {$::alley_east_x - ([llength $south_names] - 1) * $::pad_pitch / 2.0}]
place_group IO_SOUTH [expr {round($south_start)}] $south_names
place_group IO_SOUTH 2750 {u_pad_vdd_south_1}

# place the west side, bottom to top, with the input port beside the centre band
place_group IO_WEST 600 {u_pad_vss_west_0}
place_group IO_WEST 1000 {u_pad_iovss_west}
set west_names {}
foreach bit {0 1 2 3} { lappend west_names in_data\[$bit\] }
lappend west_names in_valid in_clk u_pad_vdd_west in_frame in_ramp
foreach bit {4 5 6 7} { lappend west_names in_data\[$bit\] }
set west_start [expr {($::die_side - ([llength $west_names] - 1) * $::pad_pitch) / 2.0}]
place_group IO_WEST [expr {round($west_start)}] $west_names
place_group IO_WEST 2450 {u_pad_iovdd_west}
place_group IO_WEST 2850 {u_pad_vss_west_1}

# fill the gaps, so that no supply pad abuts another pad
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# add the bond pads
set bondpad_y [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]
set pad_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset "5.0 $bondpad_y" $pad_cells
remove_io_rows
