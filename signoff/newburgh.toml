include = ["signoff/newburgh.limits.toml", "signoff/newburgh_constraints.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/newburgh/synth.v"
odb = "build/newburgh/final.odb"
gds = "build/newburgh/final.gds"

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
# counter and commit sweeps hit the capture cycle, and the third holds data bit 37 of B2.1 at 0
# through BIST runs with and without PIPELINE_RESET.
[[extra_bench]]
top = "newburgh_tb"
files = ["tb/rfp_model_pkg.sv", "tb/newburgh_tb.sv", "tb/rfp_state_check.sv"]
plusargs = ["+test=jumps +stored_state", "+test=clear_on_read,setting_at_commit", "+test=bist_fault"]

# a sample written one edge of in_clk after its second beat
[[fault]]
patch = "tests/faults/input_registered_beats.patch"
fails = "bench"

# a lost-sample Gray count of four bits, so LOST counts the samples lost in one stop of clk modulo 16
[[fault]]
patch = "tests/faults/lost_count_width.patch"
fails = "bench"

# BIST mismatches lost while PIPELINE_RESET is held. Only a stuck bit inside a macro shows them,
# which the design's bench may not reach and a failing extra bench run does not count for, so the
# own BIST check runs on the patched synthesis.
[[fault]]
patch = "tests/faults/bist_pipeline_reset.patch"
build = "make synth NUM_CORES=4"
command = "python3 scripts/bist_final.py --netlist build/newburgh/synth.v --work build/fault_bist --stuck 2.1:37 --pipeline-reset"
says = "FAIL BIST_FAIL 000, expected 080"
needs = ["build/newburgh/synth.v"]

# A_BIST_EN check on the gated macro clock, which blames an rst_n on the next access
[[fault]]
patch = "tests/faults/bist_enable_check.patch"
fails = "bench"
