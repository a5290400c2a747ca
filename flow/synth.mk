# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL = 0
# ABC_AREA selects the script that maps for delay with buffering on this platform.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export CLOCK_GATE_MIN_FLOPS = 4
export SCAN_ENABLE_NET = core_scan_en
export DONT_USE_CELLS = sg13g2_IOPad*
