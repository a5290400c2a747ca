# Repair round on the routed database

# Hold is judged at each corner in a session of its own, in the flow mode (scan_en free) at
# both corners and in shift at the fast one, whose test_mode selects other clock paths.
ECO_HOLD_JUDGES = slow:flow fast:flow fast:shift
ECO_HOLD_MARGIN = 0.03

# The clock slew limit is 150 ps at typical. Leaf nets are split from 170 ps at the slow
# corner, which the first sign-off showed to be about 1.17 times the typical slew.
ECO_CLOCK_SLEW = 0.17
