# Last repair round on the routed database

# antenna repair rounds after its detailed route; three left one net in run r014
ECO3_ANTENNA_ROUNDS = 6

# Skew allowed between the latest register and the earliest SRAM clock pin, on the derated slow
# arrivals (0.55 ns of the 0.6 ns limit, times the 1.05 late derate), and the hold and setup
# slack that an SRAM must have to take one sg13g2_buf_2 (about 0.12 ns at the slow corner)
# ahead of its clock pins with the repair margins kept
ECO3_SKEW_LIMIT = 0.575
ECO3_MACRO_HOLD_ROOM = 0.3
ECO3_MACRO_SETUP_ROOM = 0.3
