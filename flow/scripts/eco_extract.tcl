# Routed parasitics for the repair round

read_db $::env(ECO_INPUT)

# Extract with the kit's rules and the cut resistances that sign-off uses, then write one SPEF a
# corner with the capacitance scaled as sign-off scales it (1.12 slow, 1.00 typical, 0.88 fast).
# The database is not written, so later stages keep the platform's cut resistances.
set eco_cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $eco_cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
puts "eco: extracting routed parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# write the corners
set raw $::env(ECO_SPEF_DIR)/raw.spef
write_spef $raw
foreach {corner scale} {slow 1.12 typ 1.00 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $raw >$::env(ECO_SPEF_DIR)/$corner.spef
  if {[catch {exec grep -q "^\\*C_UNIT $scale PF" $::env(ECO_SPEF_DIR)/$corner.spef}]} {
    error "eco: capacitance unit not scaled in $corner.spef"
  }
}
file delete $raw
puts "eco: parasitics written for slow, typ and fast"
