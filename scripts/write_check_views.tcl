# Netlist and DEF of a database for the own checks

read_db $::env(CHECK_DATABASE)

# write the requested views
if {[info exists ::env(CHECK_NETLIST)]} {
  write_verilog $::env(CHECK_NETLIST)
  puts "wrote $::env(CHECK_NETLIST)"
}
if {[info exists ::env(CHECK_DEF)]} {
  write_def $::env(CHECK_DEF)
  puts "wrote $::env(CHECK_DEF)"
}
