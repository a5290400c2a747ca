# Floorplan settings

# square die set by the core at 52% utilization
export DIE_AREA = 0 0 3460 3460
export CORE_AREA = 360 360 3100 3100
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_pre.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/keep_outs.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/root_gates.tcl
export MACRO_PLACE_HALO = 5 5
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_post.tcl

# signal layers, read from the floorplan on
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
