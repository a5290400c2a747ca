# Routed parasitics for the ECO

# Extract with the kit's rules and cut resistances, then scale the capacitance for the corner
# (1.12 slow, 0.88 fast), as sign-off does. The cut resistances are put back before the
# database is written, because later stages extract with their own values.
set eco_cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set eco_cuts_saved {}
dict for {layer ohms} $eco_cuts {
  set cut [[ord::get_db_tech] findLayer $layer]
  lappend eco_cuts_saved $layer [$cut getResistance]
  $cut setResistance $ohms
}

puts "eco: extracting routed parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# scale and read back
set eco_spef $::env(ECO_WORK)/$::env(ECO_CORNER).spef
write_spef $eco_spef.raw
exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $::env(ECO_CAP_SCALE) PF/" $eco_spef.raw >$eco_spef
file delete $eco_spef.raw
read_spef $eco_spef

dict for {layer ohms} $eco_cuts_saved {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
