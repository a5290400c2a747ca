# Newburgh-RFP

Newburgh-RFP is an up-the-ramp slope-fitting and cosmic-ray rejection processor for one
4,096-pixel subarray of an infrared focal plane. It takes the readout ASIC's 16-bit
nondestructive reads at 50 Msample/s, keeps a 192-bit state per pixel in twelve 1024x64 SRAMs,
flags jumps against a read-noise and shot-noise threshold, and sends one 48-bit record per pixel
(pooled slope numerator and denominator, jump count, saturation flags) after the last read of a
ramp. The chip is IHP SG13G2 with a 100 MHz core clock and 65 pads. The current layout is
release 1.3, a metal-only change of release 1.2 in which a read clears the `FRAME_ERRORS` and
`LOST` counters and 18 clock nets have release 1.1's wires again. Release 1.2 added the
`OPTIONS` (calibration without the jump test) and `REVISION` registers to release 1.1 as a
functional ECO with spare cells. The chip is **not signed off**: release 1.3's sign-off (run
r022) is SIGNOFF FAIL. Its DRC deck found 32 metal fill shapes too close to the new wires, which
a fix committed after the run removes but no deck has checked yet, and its goals count the moved
revision tie as one cell added and one removed.

<img src="doc/images/layout.png" width="360" alt="standard cells and macros of the routed chip">

The picture shows release 1.3 of run r022 without its fill: the pad ring, the four macro rows
with their pins facing the north and south bands, and the logic in the centre band.

## Release 1.3

Release 1.3 is commit b20457d, built and signed off as run r022. Its release 1.1 and 1.2
stages ran first, `make build/newburgh_eco/final.gds NUM_CORES=8` from a clean checkout of
commit 44cea09 with an empty build folder (112 min). The same checkout was then brought to
b20457d, which changes no input of those stages, and `make signoff NUM_CORES=8 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record` found them built, checked that the final DEFs of releases 1.1 and 1.2
equal run r020's (`make check-release-defs`), ran the release 1.3 stages, signed release 1.3
off and ran its own checks (115 min). `signoff run signoff/newburgh_eco13.toml` gave
SIGNOFF FAIL with 28 checks passed. `drc` failed on 5 M4Fil.c and 27 M5Fil.c markers
(Metal4 and Metal5 fill within 0.42 um of a new wire), `goals` failed on `cells_added` and
`cells_removed` (1 each, the revision tie pair, see below), and `routing` stayed open on its
`top_layer` tool row. Every own check passed. The chip is **not signed off**.

The change is a patch of the RTL and of the bench in `eco/` (`rtl_1_3.patch`, `tb_1_3.patch`),
applied after release 1.2's patches to a copy in `build/newburgh_eco13/src`. The stages of
`flow/metal_eco.mk` start from the final databases of releases 1.2 and 1.1. The edit connects six
spares of release 1.2's group 39 for the read clear, moves the loads of the two write clears to
it, moves revision bit 0 to the tie-high of its pair, and gives 18 of the 37 clock nets that
release 1.2's route moved their release 1.1 wires back. The route reroutes the 93 changed nets
and nets in the way in a scratch copy that holds every other wire as an obstruction, so no other
wire moves. The final stage checks the antennas and the clock nets against the plan, seals and
fills the GDS, and compares every layer but Metal1 to Metal5 and Via1 to Via4 with release 1.2's
GDS (`doc/specification.rst`, Release 1.3 change). No cell is added, removed, moved or resized.

Against release 1.2, setup went from +0.361 to +0.366 ns and hold from +0.026 to +0.050 ns at
the fast corner. The 18 clock nets have exactly their release 1.1 wires, so the latest sink is
back at 3.306 ns (3.471 ns with the late derate, within 3.5 ns in both readings) and the skew at
0.477 ns in func and 0.481 ns in shift and capture. The `frozen` check passed 11 of 11 items
(ports, pins, pin order, outline, placement, base layers and clock tree kept, TopVia1 to
TopMetal2 unchanged) and counted 0 cells moved or resized and 111 nets rerouted. It also counts
the revision tie that now drives bit 0 as added and the one left open as removed, although both
stand where they stood, so those two goals are `tool:` rows in `signoff/pending`. `equiv`,
`rtl`, `gatesim`, LVS (24 of 24), mutants (100% and 100%) and both faults passed. The final
stage found the GDS equal to release 1.2's on every layer outside Metal1 to Metal5 and Via1 to
Via4. The release 1.3 stages took 13 min with the GDS, seal ring, fill and layer comparison, and
its sign-off 97 min at 14 jobs.

The 32 fill markers come from the edit keeping the database's metal fill at the wires' spacing
(0.21 um) from new wires instead of the fill rule's 0.42 um. Commit 8bbc05f keeps 0.42 um. A
probe of those two rules found the 32 shapes on run r022's GDS and none on the layout that the
fixed stages build in the trial's build folder, but that layout has not been through the
sign-off decks, so release 1.3 stays open on them.

The run record is `runs/r022_release_1_3.rst`, and the trial before it
`runs/r021_metal_eco_trial.rst`.

## Release 1.2

Release 1.2 is commit ad1e577, built and signed off as run r020: `make signoff NUM_CORES=8
SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder. That one
run rebuilt release 1.1, ran the ECO stages of `flow/eco_change.mk` on its final database, and
signed both off side by side with their own checks. The machine ran out of memory while both
sign-off runs read their decks' results, and the kernel stopped release 1.2's run, so
`signoff run signoff/newburgh_eco.toml -j 14 --record` was run again alone on the same database
(4,874 s). It gave SIGNOFF OPEN with 30 checks passed, `frozen`, `faults` and every goal among
them, and only its `top_layer` tool row open. Every own check passed on both databases, so the
chip is **not signed off**. A following run, `signoff run signoff/newburgh_eco.toml --only
lock,design,size,structure,crossings,frozen,placement,macros,grid,routing,antenna,timing,goals,record`
on the same database, passed `record` (13 of 13) against the committed `runs/signoff.csv`. Its
`goals` check gave an error, because the bench was left out of that run and the locked
throughput goal had no figure.

The change is a patch of the RTL and of the testbench in `eco/`, which `make` applies to a copy
in `build/newburgh_eco/src`. `rtl/`, `tb/` and release 1.1's stages are unchanged. The ECO
synthesizes the patched copy with the release's settings, finds the 20 register inputs whose
cones changed by simulating both netlists' cones, copies those cones into release 1.1's final
database, places the 16 revision tie pairs and 41 groups of spare cells, stitches the three new
flops into the scan chains, and routes and repairs only what changed (`doc/specification.rst`,
Release 1.2 change). `signoff/newburgh_eco.toml` includes the same locked limits, a `[frozen]`
table against release 1.1's final database and goals on what the ECO may cost.

Against release 1.1 the `frozen` check counts 885 cells added, 121 removed, none resized or
moved, and 1,150 nets rerouted, with ports, pins, pin order, outline, placement and clock tree
kept but for the listed exceptions. The ECO stages took 26 min at 8 threads (edit 17 min, repair
5 min, final 4 min, plus about 6 min for the GDS, seal ring and fill), against 69 min for release
1.1's stages. Setup went from +0.409 to +0.361 ns, hold from +0.049 to +0.026 ns, and the clock
skew from 0.474 to 0.492 ns (0.521 ns in shift and capture). The run record is
`runs/r020_release_1_2.rst`, and the trial before it `runs/r019_eco_trial.rst`.

## Release 1.1

Release 1.1 is the design of run r018, `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a
clean checkout of commit 7bc6b90, and run r020 rebuilt it from ad1e577 with a final DEF equal to
r018's byte for byte. `signoff run signoff/newburgh.toml` gave SIGNOFF OPEN in both runs, with
every check passed but one item (29 checks in r020, `record` passing against r018's figures), and
every own check passed, so the chip is **not signed off**.

- The `routing` check's `top_layer` item fails as a fault of the command, which counts the
  chip's 47 ports as routing on TopMetal2 because a padded chip's ports are its bond pads.
  Every signal wire and via is on Metal1 to Metal5 (`scripts/check_signal_layers.py`).

Against release 1.0 (commit c9ef854, run r016), the clock skew at the slow corner went from
0.668 ns to 0.474 ns (0.479 ns in the test modes), within its 0.6 ns limit, and the scan capture
cycle is timed as the `capture` mode. `signoff run --release` was not run, since its bars allow
nothing open. The hand-off views, the pad table and the power figures of release 1.1 come from
r018's database. To build release 1.1 alone, run `make final`, then `signoff run
signoff/newburgh.toml` and `make own-checks`. Its stages and their inputs are those of r018
except the eco, eco3 and final stages, whose recipes moved into `flow/eco.mk`, `flow/eco3.mk`
and `flow/final.mk` so that each stage depends on its own recipe.

## Targets and results

Figures name the run that made them (records in `runs/`). Run r020 is `make signoff` from a clean
checkout of ad1e577, which rebuilt release 1.1 equal to run r018 and built release 1.2 from it.
Release 1.2's sign-off figures come from its configuration's run alone on r020's database, after
the run inside `make signoff` was stopped for lack of memory (`runs/r020_release_1_2.rst`).
Release 1.3's come from run r022. The RTL of release 1.1 is that of commit 8b8f1e8, release
1.2's is `rtl/` with `eco/rtl.patch`, and release 1.3's adds `eco/rtl_1_3.patch`. Bench figures
come from the `signoff` bench check.

| target | limit | release 1.1 (r018, r020) | release 1.2 (r020) | release 1.3 (r022) | state |
|---|---|---|---|---|---|
| throughput | 1 sample per 2 cycles | 2.00 cycles per sample | 2.00 cycles per sample | 2.00 cycles per sample | met |
| core clock, slow corner, 0.3 ns uncertainty, 5% OCV, every mode | 10 ns | +0.409 ns setup in func and bist (+2.950 ns in shift and capture at 50 ns) | +0.361 ns setup in func and bist (+2.648 ns in shift and capture at 50 ns) | +0.366 ns setup in func and bist (+2.642 ns in shift and capture at 50 ns) | met |
| hold, slow, typical and fast corners, every mode | 0 ns | +0.049 ns (func fast), +0.111 typical, +0.170 slow; shift and capture +0.051 fast | +0.026 ns (func fast), +0.081 typical, +0.185 slow; shift +0.028 and capture +0.026 fast | +0.050 ns (func, shift and capture fast), +0.111 typical, +0.173 slow | met |
| input, output and SPI port budgets, 8 pF on outputs | 4.5/1.0, 4.0/0, 20/22 ns | met within the slack check | met within the slack check | met within the slack check | met |
| clock insertion from the pad | 3.5 ns | 3.300 ns slow (3.465 ns with the late derate), 2.171 typical, 1.509 fast | 3.358 ns slow (3.526 ns with the late derate), 2.216 typical, 1.548 fast | 3.306 ns slow (3.471 ns with the late derate), 2.175 typical, 1.511 fast | met (release 1.2 over with the derate) |
| clock skew over all sinks | 0.6 ns | 0.474 ns slow in func and bist, 0.479 ns in shift and capture (0.355 typical, 0.257 fast at most) | 0.492 ns slow in func and bist, 0.521 ns in shift and capture (0.387 typical, 0.288 fast at most) | 0.477 ns slow in func and bist, 0.481 ns in shift and capture (0.354 typical, 0.257 fast at most) | met |
| clock-pin slew at typical, register clock pins (sign-off `clocks`) | 150 ps | 84 ps | 84 ps | 84 ps | met |
| slew, capacitance and fanout | Liberty and SDC limits | met | met | met | met |
| flops behind a clock gate | 92% | 97.5% | 97.4% (41 spare flops left out) | 97.4% | met |
| macro enables only in access cycles | every cycle | assertions hold in every bench and gate-level run | the same | the same | met |
| static IR drop at full load | 1.6% | 0.26% VDD, 0.20% VSS | 0.26% VDD, 0.21% VSS | 0.26% VDD, 0.20% VSS | met |
| idle and quarter-rate standard-cell power, typical corner | 15% and 40% of full load | 8.1% and 37.3% (1.90 and 8.71 of 23.37 mW) | 8.1% and 37.3% (1.91 and 8.73 of 23.41 mW) | 8.1% and 37.3% (1.91 and 8.72 of 23.39 mW) | met |
| core utilization (cells and macros over the core) | 52% | 51.7% of a 2,740 um core | 51.9% | 51.9% | met |
| die area | 11,971,600 um² | 11,971,600 um² (3,460 um square) | the same outline | the same outline | met |
| router violations, antennas | 0 | 0, 0 | 0, 0 | 0, 0 | met |
| four scan chains, balanced | within one flop | 956, 955, 955 and 955 flops | 956 flops each (369 spares left out) | 956 flops each (363 spares left out) | met |
| BIST of all twelve macros in parallel on the final netlist, over SPI | every macro passes | all twelve pass in 10,403 cycles; a stuck bit in B2.1 fails B2.1 alone | the same | the same, in 10,403 cycles | met |
| equivalence, crossings, structure, coverage, mutants | pass | pass | pass; mutants 30 of 30, control 20 of 20; frozen and both faults pass | pass; mutants 100% and control 100%; frozen and both faults pass | met |
| quiet low output while the east outputs switch | 0.8 V | 0.475 V at the fast corner | 0.475 V | 0.475 V | met |
| DRC and LVS of the sealed GDS | no marker | DRC clean, LVS 24 of 24 | DRC clean (the same noted `Pad.fR` markers), LVS 24 of 24 | DRC: 5 M4Fil.c and 27 M5Fil.c fill markers beside the new wires, fix not yet through the deck; LVS 24 of 24 | open in release 1.3 |
| ECO cost against release 1.1 (`[[goal]]`s of `signoff/newburgh_eco.toml`) | at most 1,000 cells added, 200 removed, none moved or resized, 2,500 nets rerouted; setup +0.25 ns, hold +0.02 ns, sign-off skew 1.77 ns | | 885 added, 121 removed, 0 resized, 0 moved, 1,150 nets rerouted; setup +0.361 ns, hold +0.026 ns, skew 1.718 ns (goals 10 of 10) | | met |
| metal ECO cost against release 1.2 (`[[goal]]`s of `signoff/newburgh_eco13.toml`) | no cell added, removed, moved or resized, at most 111 nets rerouted; setup +0.25 ns, hold +0.02 ns, sign-off skew 1.77 ns | | | 0 moved, 0 resized, 111 nets rerouted; setup +0.366 ns, hold +0.050 ns, skew 1.732 ns; cells added 1 and removed 1, the revision tie pair counted (`tool:` rows) | open |

Logic is about 35,000 cells (34,958 without ABC's buffers, run r001) against a planned 31,000,
which `signoff/newburgh.limits.toml` allows up to twice.

## Power

At the typical corner and full load (a continuous stream with a jump on every twentieth read and
last-read records streaming out) the standard cells take 23.37 mW, 11.08 mW of it in the clock
network, and the twelve SRAMs about 30.9 mW counted per access. The output pads take 15.25 mW,
mostly the 8 pF board loads on the 3.3 V supply. Idle (clocks running, no samples) and quarter
rate take 1.90 and 8.71 mW of standard-cell power, 8.1% and 37.3% of full load. The timer weighs
each SRAM access energy by the probability of its condition and gives the SRAMs only 2.38 mW, so
the sign-off configuration adds the difference to each SRAM (2.38 mW each) for its power and
IR-drop checks. The workloads, windows and figures are in `doc/integration.rst` (run r018, own
check `make power-ratios`). Release 1.3 (run r022) takes 23.39 mW of standard-cell power at full
load, 1.91 mW idle and 8.72 mW at quarter rate (8.1% and 37.3%).

## Hand-off views

`make views` builds the hand-off views in `build/newburgh/views/` from the final database (run
`make final` first), and reads each one back: KLayout the GDS and the abstract, OpenSTA every
other view. The build fails if one cannot be read. It took 104 s on run r018's database.

| view | contents |
|---|---|---|
| `newburgh_chip.gds` | the sealed and filled layout |
| `newburgh_chip.lef` | abstract with the outline, the 65 bond-pad pins on TopMetal2 and obstructions on every layer |
| `newburgh_chip.v`, `newburgh_chip_supply.v` | final netlist without and with supply pins, antenna diodes kept |
| `newburgh_chip_slow.spef`, `_typ.spef`, `_fast.spef` | parasitics extracted with the kit's rules, capacitance scaled by 1.12, 1.00 and 0.88 as in sign-off |
| `newburgh_chip_slow.lib`, `_typ.lib`, `_fast.lib` | timing models of the chip in the functional mode, each written in a session of its own corner |
| `sdc/newburgh_chip_func.sdc`, `_bist.sdc`, `_shift.sdc`, `_capture.sdc` | the constraints of each mode as the final database resolves them, beside copies of their sources |

`make pad-table RUN=<run>` checks the pad order against the pad-ring script and writes the pad
table of `doc/integration.rst` (run r018) and `views/newburgh_chip_pads.csv`.

`make views-eco` and `make pad-table-eco RUN=<run>` do the same for release 1.2 in
`build/newburgh_eco/views/`. On run r020's database the views were built and read back in 89 s,
and the pad table equals release 1.1's. Release 1.2's power figures are in
`build/newburgh_eco/power_ratios.txt` and in `doc/integration.rst` (Power).
`make views-eco13` and `make pad-table-eco13 RUN=<run>` do the same for release 1.3 in
`build/newburgh_eco13/views/`. On run r022's database the views were built and read back in
107 s, and the pad table equals release 1.2's.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the full RTL, the testbench with its reference model (twelve runs and
an extra run that checks the stored pixel state in every SRAM, passing on the RTL and on both
netlists), the constraints of the four modes (`func`, `bist`, `shift`, `capture`) with a proof
for the one exception inside a clock, the flow from synthesis to a routed, filled and sealed GDS
with its own clock trunk, a clock tree built to a skew budget (`doc/specification.rst`, Clock
tree skew budget), four scan chains, a scan enable tree and three repair rounds on the routed
database, the hand-off views, the pad table, the power figures and the integration notes
(`doc/integration.rst`). For release 1.2: the change plan and its review (R1 to R9), the RTL and
bench patches in `eco/` with tests that fail on the unpatched RTL, the ECO stages with the cone
copy, revision ties, spare cells and scan stitching, their sign-off configuration with its
`[frozen]` table, goals and faults, the own checks on the ECO's database, and the views, pad
table and power figures of release 1.2.

For release 1.3: the change plan with its own review (R10 to R14) and an independent review
(R15 to R22), the bench patch with a conservation test that fails on release 1.2's RTL and the
test of R5, the metal ECO stages with the spare edit, the clock wires given back, the held-wire
route and the GDS comparison, its sign-off configuration with its `[frozen]` table, goals and
faults, the own checks on its database, a `make signoff` that builds all three releases and a
`make signoff-all` that signs off each, and the views, pad table, power figures and layout
picture of release 1.3. The seal and fill lines are one make function for every release, and the
test-case netlists are derived from shared base cases.

Open, listed in `signoff/pending`: the routing check's `top_layer` item of each configuration, a
fault of the command (tried again on signoff 1.6d in run r022), and release 1.3's two goals that
count the revision tie pair (`tool:` rows). Open and not in `signoff/pending`, whose locked list
allows no such row: release 1.3's 32 DRC fill markers of run r022, with the fix described above.
The design is not signed off.

Run r018 (release 1.1) closed the clock skew. The tree step now aims the SRAM clock pins 0.1 ns
ahead of the latest register instead of 0.3 ns, which keeps them inside the registers' spread,
and the repair stage gives the SRAM inputs the hold that this costs with 696 delay cells beside
their pins (10,103 um², 0.049 mW). After its padding rounds the tree step also steps down delay
cells that left a branch past its target. The skew at the slow corner went from 0.668 ns to
0.474 ns (0.479 ns in shift and capture), setup from +0.282 to +0.409 ns, and insertion from
3.226 to 3.300 ns. The capture mode is timed, and met setup and hold without a repair of its own.

Known weaknesses, each listed where it applies:

- Release 1.3's sign-off (run r022) failed DRC on 32 metal fill shapes within 0.42 um of new
  wires. Commit 8bbc05f removes fill within 0.42 um, and a probe of the two rules found none on
  the layout it builds, but neither the decks nor a whole `make signoff` have run on it.
- The `goals` check counts the revision tie pair of bit 0 as one cell added and one removed,
  since one tie loses its only connection and the other gains one. Both stay in place, and the
  two goals are `tool:` rows.
- `duplicates` still lists the library and database loading of `flow/scripts/metal_eco_timing.tcl`
  against `flow/scripts/eco_hold_pins.tcl`, and the synthesis recipe of `flow/metal_eco.mk`
  against that of `flow/eco_change.mk`. The older side of each is an input of release 1.1's or
  1.2's stages, which would build again if it changed. It also lists six smaller pairs of the
  same shape in the checks, the tests and the two release 1.3 scripts, left as they are.
- Release 1.3 gives back 18 of the 37 clock nets that release 1.2's route moved. The other 19
  keep release 1.2's wires, since their release 1.1 wires cover pins that release 1.2 added
  (the latest sink is back at 3.306 ns, 3.471 ns with the late derate).
- In release 1.3 a read of `FRAME_ERRORS` or `LOST` that stops after SPI edge 7 clears the
  counter unread, and a read with `clk` stopped returns 0 and clears it once `clk` runs (review
  rows R22 and R17). Neither has a fix in metal or a test, and the interface tells the host to
  avoid both.
- The four-state reset check runs on the synthesized netlist, so it does not see the gates that
  the release 1.3 edit adds (review row R19).
- Release 1.3's `make signoff` was run in two parts: releases 1.1 and 1.2 at commit 44cea09, then
  `make signoff` at b20457d on the same build folder, which found them built. `make
  signoff-all`, which signs off all three releases, was not run.
- Release 1.2's ECO repair held every release net, so the hold of a release path next to a
  changed net fell from +0.049 to +0.026 ns at the fast corner, which the round could not mend.

- The counter saturation run (`+test=counters`) clocks `in_clk` at twice the specified rate, since
  at equal rates the input FIFO never fills and `LOST` cannot reach its limit in a short run.
- The reset exceptions of shift, capture and the SPI slave rest on their written reasons alone
  (`doc/specification.rst`, Timing exceptions).
- The tree is still balanced by padding, with 531 delay cells (104.7 ns in all at the slow corner,
  1.16 mW) against 519 in r016. The trunk, the leaf grouping and the south band's clock path were
  not redesigned.
- The slew-split register in the alley (`capture[0][95]`) is the latest sink, 0.121 ns after the
  next register, because its buffer adds a stage and its leaf lies 370 um away. In test mode the
  `spi_sck` branch arrives 0.12 ns after the core's registers, since the second repair round's
  shift trim stopped on the `in_clk` branch's delay cell.
- One control mutant is caught only by the extra bench that checks the stored pixel state (19 of
  20 by the design's own bench alone).
- The BIST, scan flush and power simulations have zero delay, and the counted SRAM power rests on
  one Liberty energy per access.
- A repair round that puts a cell on a net with extracted parasitics loses the timer's view of
  that net until it is routed (-18 ns of setup on its estimate in runs r013 and r014), so such
  cells go in after the round's timing decisions.
- `flow/scripts/fill.py` stops through `sys.exit`, which KLayout's batch mode returns as 0. The
  final stage still fails then, because the filled GDS it moves into place is missing.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/newburgh.toml --only lock,design,bench,coverage,mutants`, the model
and script tests in `tests/` (pytest, with the switching simulation in ngspice), the flow through
detailed placement, the floorplan check `scripts/check_floorplan.py` (and its failure on a bad
case), the early sign-off of the placed database, and `signoff run signoff/newburgh_eco.toml
--only lock,design,bench` and `signoff run signoff/newburgh_eco13.toml --only lock,design,bench`
on the patched sources of releases 1.2 and 1.3. It took 11 min 15 s in a clean clone of commit a75ba6e. The commits
after it change only the README.

`make` builds release 1.1 to the sealed and filled GDS in `build/newburgh/final.gds`: synthesis,
floorplan and pad ring, placement with scan stitching, the clock trunk and tree, global and
detailed routing, the repair stage (`eco`, two rounds), the last repair round (`eco3`), and the
final stage with metal, Activ and GatPoly fill and the seal ring. `make eco-final` builds release
1.2 from it in `build/newburgh_eco/`: the patched sources (`make eco-sources`), their synthesis,
the edit, the repair round and the final stage. `make eco13-final` builds release 1.3 from the
final databases of both in `build/newburgh_eco13/`: the edit, the route and the final stage, and
`make eco13-synth` synthesizes its patched sources for the equivalence check. `make signoff`
builds the three releases, checks the final DEFs of releases 1.1 and 1.2 against run r020's
(`make check-release-defs`), signs off release 1.3 (`SIGNOFF_JOBS` jobs), runs its own checks
(`make own-checks-eco13`) and its timing summary (`make eco13-timing`), and fails if any of them
fails. Give it `SIGNOFF_ARGS=--record` to renew release 1.3's rows of `runs/signoff.csv`.
`make signoff-all` signs off all three releases one after the other, since two runs side by side
ran the machine out of memory in run r020, and then runs the own checks of each. To build and
check release 1.1 on its own, run `make final`, `signoff run signoff/newburgh.toml` and
`make own-checks`. Each stage keeps its database in `build/newburgh/` (or the release's folder)
and runs again only when the content of its inputs changes. At 8 threads release 1.1's stages
took 78 min in run r022 (69 min in r020), release 1.2's ECO stages 34 min, and release 1.3's
stages 13 min with the GDS, seal ring, fill and layer comparison. Its sign-off took
97 min at 14 jobs, the DRC deck most of it, so a `make signoff` from a clean
checkout takes about 4 hours.

The project needs these tools, all installed on the team's machines: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS signs the chip off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, ngspice, KLayout, the IHP
SG13G2 PDK in `$PDK_ROOT`, Python 3 with pytest, and `xvfb-run` for the layout pictures.

## Layout of the repository

| folder | contents |
|---|---|---|
| `rtl/` | SystemVerilog, one module per file; `newburgh_chip` (pads) and `newburgh_core` |
| `tb/` | testbench `newburgh_tb` and reference model `rfp_model_pkg` |
| `eco/` | the changes of releases 1.2 and 1.3 as patches of `rtl/`, `tb/` and `design.json` |
| `flow/` | ORFS settings by stage, hook scripts, SDC by mode in `flow/sdc/` |
| `signoff/` | sign-off configurations of releases 1.1, 1.2 and 1.3, locked limits, pending list, the release DEF checksums |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks |
| `tests/` | model tests and the inputs of the own checks (`tests/cases/`) |
