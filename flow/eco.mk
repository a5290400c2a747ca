# Repair round on the routed database

# margins of the round, at the slow and fast corners together
ECO_SETUP_MARGIN = 0.1
ECO_HOLD_MARGIN = 0.05

# antenna repair rounds after the detailed route
ECO_ANTENNA_ROUNDS = 3
