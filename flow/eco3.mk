# Last repair round on the routed database

# Drivers are held to 95% of the large buffers' 0.3 pF, because routing again moved one from
# under the limit to 0.304 pF in run r014.
ECO3_MAX_CAPACITANCE = 0.285

# antenna repair rounds after its detailed route; three left one net in run r014
ECO3_ANTENNA_ROUNDS = 6
