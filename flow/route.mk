# Global routing settings

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl

# Plain filler cells only, because the kit's decap cells break M1.b. The wider ones come first,
# since the 1- and 2-site cells alone take 958,000 fillers and the decks' run time follows the
# cells that they read flat.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# antenna repair after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# metal fill from the platform's rules, in the database
export USE_FILL = 1
