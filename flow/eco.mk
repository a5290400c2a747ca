# Repair round on the routed database

# margins of the round, at the slow and fast corners together
ECO_SETUP_MARGIN = 0.1
ECO_HOLD_MARGIN = 0.05

# antenna repair rounds after the detailed route
ECO_ANTENNA_ROUNDS = 3

# hold margin of the SRAM inputs in the second round: the routed result has missed its
# estimate there by 0.13 ns (run r010)
ECO_MACRO_HOLD_MARGIN = 0.15

# SRAM output load above which the second round buffers the pin: 75% of the SRAM's 0.064 pF
ECO_MACRO_LOAD = 0.048
