# Repair round on the routed database

# margins of the round, at the slow and fast corners together
ECO_SETUP_MARGIN = 0.1
ECO_HOLD_MARGIN = 0.05

# antenna repair rounds after the detailed route
ECO_ANTENNA_ROUNDS = 3

# The SRAM inputs get a wider hold margin in both rounds, because the routed result can miss its
# estimate there by 0.13 ns.
ECO_MACRO_HOLD_MARGIN = 0.15

# SRAM output load (pF) that the second round buffers, 75% of the SRAM's 0.064 pF limit
ECO_MACRO_LOAD = 0.048
