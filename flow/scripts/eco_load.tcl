# Routed database at both corners

suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer Metal4
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Time both corners with the routed parasitics, which miss only the nets that an earlier session
# of the round changed. The global-route settings also leave the record ports out, whose
# forwarded clock mixes the corners when both are loaded.
proc read_routed_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_SCRIPTS)/global_route_pre.tcl
read_routed_parasitics
