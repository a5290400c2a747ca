# Memory BIST mode

source [file join [file dirname [file normalize [info script]]] func.sdc]

# Hold the functional macro enables low, so that this mode times the BIST
# ports of all twelve macros on their own. Issue is held for the whole run,
# so A_MEN never rises while the BIST controller drives the macros.
set_case_analysis 0 [get_pins */A_MEN]
