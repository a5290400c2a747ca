# Last repair round on the routed database

# Antenna repair rounds after its detailed route. Three rounds leave one net unrepaired.
ECO3_ANTENNA_ROUNDS = 6
