# Placement settings

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1

# The placer's own congestion estimate inflated cells without converging here (25% of its tiles
# over capacity at every round). Global routing judges congestion instead.
export GPL_ROUTABILITY_DRIVEN = 0

# Stitch the scan chains by location once the cells have their global places.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Set the revision tie pairs side by side once the cells are legal.
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_post.tcl

# Repair with room for the routed wires, which reach up to twice the capacitance that placement
# estimates on long nets.
export SETUP_SLACK_MARGIN = 0.2
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
