# Timing model of the chip at one corner

# Load one corner per session, because with several corners loaded the model of the fast corner
# comes out with the delays of the slow one.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)

# constrain the functional mode on the routed parasitics
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Drop the generated clock on out_clk before writing. The model writer otherwise relates the
# port's arcs to out_clk itself, an output pin, which a Liberty reader ignores.
delete_generated_clock [get_clocks out_clk]

# write the model
set model_file $::env(VIEW_MODEL)
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name newburgh_chip $model_file

# Keep only the edge of out_clk that follows each edge of clk. The model writer times the port
# as data, so its rising-edge arc also holds a fall (and the falling-edge arc a rise) measured
# from the wrong edge, which is negative at light loads and would spoil hold at the board.
set model [open $model_file]
set lines [split [read -nonewline $model] "\n"]
close $model
set kept {}
set pin ""
set edge ""
set depth 0
set removed 0
foreach line $lines {
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {timing_type : (rising|falling)_edge;} $line -> edge
  if {$pin eq "out_clk" && (($edge eq "rising" && [regexp {^\s*(cell_fall|fall_transition)\(} $line])
      || ($edge eq "falling" && [regexp {^\s*(cell_rise|rise_transition)\(} $line]))} {
    set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    incr removed
    continue
  }
  lappend kept $line
}
if {$removed != 4} {
  error "views: expected 4 opposite-edge tables on out_clk, found $removed"
}
set model [open $model_file w]
puts $model [join $kept "\n"]
close $model
puts "views: wrote $model_file"
