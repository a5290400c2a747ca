include = ["signoff/newburgh.limits.toml", "signoff/newburgh_constraints.toml", "signoff/newburgh_eco13_frozen.toml"]
design = "build/newburgh_eco13/design.json"
patience = 4

[files]
synth = "build/newburgh_eco13/synth.v"
odb = "build/newburgh_eco13/final.odb"
gds = "build/newburgh_eco13/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# pad cells' timing views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Feed points of the core supplies. Each core supply pad feeds the pad ring's own rail, so each
# source is the end of the nearest strap from the core ring to that rail.
[power]
sources.VDD = [["TopMetal2", 3179.00, 1919.00], ["TopMetal2", 339.00, 3105.00], ["TopMetal2", 3120.00, 3048.00], ["TopMetal2", 339.00, 379.00], ["TopMetal2", 3120.00, 371.00], ["TopMetal2", 281.00, 1790.00]]
sources.VSS = [["TopMetal2", 3159.00, 827.00], ["TopMetal2", 3159.00, 2805.00], ["TopMetal2", 354.00, 3072.00], ["TopMetal2", 354.00, 395.00], ["TopMetal2", 301.00, 600.00], ["TopMetal2", 301.00, 2850.00]]

# The timer weighs each SRAM access energy by the static probability of its condition, which
# misses most accesses behind the gated macro clock. It gave 2.38 mW for the twelve macros at
# full load, against 30.95 mW counted per access by scripts/power_ratios.py (run r012), so the
# difference is added to each instance.
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 2.38

# The stored pixel state is checked against the model by a monitor bound into the SRAM model,
# which the design's own bench may not do. The second run binds the probe that confirms the
# counter and commit sweeps hit the capture cycle.
[[extra_bench]]
top = "newburgh_tb"
files = ["build/newburgh_eco13/src/tb/rfp_model_pkg.sv", "build/newburgh_eco13/src/tb/newburgh_tb.sv", "build/newburgh_eco13/src/tb/rfp_state_check.sv"]
plusargs = ["+test=jumps +stored_state", "+test=clear_on_read,setting_at_commit"]

# Release 1.2's bounds (run r020: setup +0.361 ns, hold +0.026 ns, clock skew 1.718 ns as sign-off
# measures it). The skew bound stays at 1.77 ns, because the clock wires given back from release
# 1.1 measured 1.724 ns in run r018. The change adds, removes, moves and resizes no cell, and
# reroutes the nets of build/newburgh_eco13/route_nets.txt (93 in the trial on run r020's
# databases) and the 18 clock nets given back, 111 in all.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 111

[[goal]]
figure = "setup_slack_ns"
min = 0.25

[[goal]]
figure = "hold_slack_ns"
min = 0.02

[[goal]]
figure = "clock_skew_ns"
max = 1.77

# FRAME_ERRORS and LOST cleared by a write again
[[fault]]
patch = "tests/faults/eco13_counter_clear.patch"
fails = "bench"

# REVISION left at release 1.2's number
[[fault]]
patch = "tests/faults/eco13_revision_value.patch"
fails = "bench"
