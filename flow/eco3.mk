# Last repair round on the routed database

# antenna repair rounds after its detailed route; three left one net in run r014
ECO3_ANTENNA_ROUNDS = 6
