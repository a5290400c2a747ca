# Newburgh-RFP

Newburgh-RFP is an up-the-ramp slope-fitting and cosmic-ray rejection processor for one
4,096-pixel subarray of an infrared focal plane. It takes the readout ASIC's 16-bit
nondestructive reads at 50 Msample/s, keeps a 192-bit state per pixel in twelve 1024x64 SRAMs,
flags jumps against a read-noise and shot-noise threshold, and sends one 48-bit record per pixel
(pooled slope numerator and denominator, jump count, saturation flags) after the last read of a
ramp. The chip is IHP SG13G2 with a 100 MHz core clock and 65 pads. The current layout is
release 1.2, which adds the `OPTIONS` (calibration without the jump test) and `REVISION`
registers to release 1.1 as a functional ECO with spare cells. It is **not signed off**: both
releases' last sign-off (run r020) is SIGNOFF OPEN, each with one item open as a fault of the
command.

<img src="doc/images/layout.png" width="360" alt="standard cells and macros of the routed chip">

The picture shows release 1.2 of run r020 without its fill: the pad ring, the four macro rows
with their pins facing the north and south bands, and the logic in the centre band.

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
the run inside `make signoff` was stopped for lack of memory (`runs/r020_release_1_2.rst`). The
RTL of release 1.1 is that of commit 8b8f1e8, and release 1.2's is `rtl/` with `eco/rtl.patch`.
Bench figures come from the `signoff` bench check.

| target | limit | release 1.1 (r018, r020) | release 1.2 (r020) | state |
|---|---|---|---|---|
| throughput | 1 sample per 2 cycles | 2.00 cycles per sample | 2.00 cycles per sample | met |
| core clock, slow corner, 0.3 ns uncertainty, 5% OCV, every mode | 10 ns | +0.409 ns setup in func and bist (+2.950 ns in shift and capture at 50 ns) | +0.361 ns setup in func and bist (+2.648 ns in shift and capture at 50 ns) | met |
| hold, slow, typical and fast corners, every mode | 0 ns | +0.049 ns (func fast), +0.111 typical, +0.170 slow; shift and capture +0.051 fast | +0.026 ns (func fast), +0.081 typical, +0.185 slow; shift +0.028 and capture +0.026 fast | met |
| input, output and SPI port budgets, 8 pF on outputs | 4.5/1.0, 4.0/0, 20/22 ns | met within the slack check | met within the slack check | met |
| clock insertion from the pad | 3.5 ns | 3.300 ns slow (3.465 ns with the late derate), 2.171 typical, 1.509 fast | 3.358 ns slow (3.526 ns with the late derate), 2.216 typical, 1.548 fast | met, derated over |
| clock skew over all sinks | 0.6 ns | 0.474 ns slow in func and bist, 0.479 ns in shift and capture (0.355 typical, 0.257 fast at most) | 0.492 ns slow in func and bist, 0.521 ns in shift and capture (0.387 typical, 0.288 fast at most) | met |
| clock-pin slew at typical, register clock pins (sign-off `clocks`) | 150 ps | 84 ps | 84 ps | met |
| slew, capacitance and fanout | Liberty and SDC limits | met | met | met |
| flops behind a clock gate | 92% | 97.5% | 97.4% (41 spare flops left out) | met |
| macro enables only in access cycles | every cycle | assertions hold in every bench and gate-level run | the same | met |
| static IR drop at full load | 1.6% | 0.26% VDD, 0.20% VSS | 0.26% VDD, 0.21% VSS | met |
| idle and quarter-rate standard-cell power, typical corner | 15% and 40% of full load | 8.1% and 37.3% (1.90 and 8.71 of 23.37 mW) | 8.1% and 37.3% (1.91 and 8.73 of 23.41 mW) | met |
| core utilization (cells and macros over the core) | 52% | 51.7% of a 2,740 um core | 51.9% | met |
| die area | 11,971,600 um² | 11,971,600 um² (3,460 um square) | the same outline | met |
| router violations, antennas | 0 | 0, 0 | 0, 0 | met |
| four scan chains, balanced | within one flop | 956, 955, 955 and 955 flops | 956 flops each (369 spares left out) | met |
| BIST of all twelve macros in parallel on the final netlist, over SPI | every macro passes | all twelve pass in 10,403 cycles; a stuck bit in B2.1 fails B2.1 alone | the same | met |
| equivalence, crossings, structure, coverage, mutants | pass | pass | pass; mutants 30 of 30, control 20 of 20; frozen and both faults pass | met |
| quiet low output while the east outputs switch | 0.8 V | 0.475 V at the fast corner | 0.475 V | met |
| DRC and LVS of the sealed GDS | no marker | DRC clean, LVS 24 of 24 | DRC clean (the same noted `Pad.fR` markers), LVS 24 of 24 | met |
| ECO cost against release 1.1 (`[[goal]]`s of `signoff/newburgh_eco.toml`) | at most 1,000 cells added, 200 removed, none moved or resized, 2,500 nets rerouted; setup +0.25 ns, hold +0.02 ns, sign-off skew 1.77 ns | | 885 added, 121 removed, 0 resized, 0 moved, 1,150 nets rerouted; setup +0.361 ns, hold +0.026 ns, skew 1.718 ns (goals 10 of 10) | met |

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
check `make power-ratios`).

## Hand-off views

`make views` builds the hand-off views in `build/newburgh/views/` from the final database (run
`make final` first), and reads each one back: KLayout the GDS and the abstract, OpenSTA every
other view. The build fails if one cannot be read. It took 104 s on run r018's database.

| view | contents |
|---|---|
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

Open, listed in `signoff/pending`: the routing check's `top_layer` item of each configuration, a
fault of the command (tried again on signoff 1.6d in run r020). The design is not signed off.

Run r018 (release 1.1) closed the clock skew. The tree step now aims the SRAM clock pins 0.1 ns
ahead of the latest register instead of 0.3 ns, which keeps them inside the registers' spread,
and the repair stage gives the SRAM inputs the hold that this costs with 696 delay cells beside
their pins (10,103 um², 0.049 mW). After its padding rounds the tree step also steps down delay
cells that left a branch past its target. The skew at the slow corner went from 0.668 ns to
0.474 ns (0.479 ns in shift and capture), setup from +0.282 to +0.409 ns, and insertion from
3.226 to 3.300 ns. The capture mode is timed, and met setup and hold without a repair of its own.

Known weaknesses, each listed where it applies:

- Release 1.2's ECO did not hold the other nets and did not balance the clock leaves again
  (review row R9). Its routes moved 37 clock nets besides the three leaves that took a new flop,
  the south band's trunks among them, so the latest sink moved from 3.300 to 3.358 ns and the skew
  from 0.474 to 0.492 ns (0.479 to 0.521 ns in shift and capture). Both are within their limits,
  but the insertion with the late derate is now 3.526 ns, over 3.5 ns.
- The ECO repair held every release net, so the hold of a release path next to a changed net
  fell from +0.049 to +0.026 ns at the fast corner, which the round could not mend.
- A setting written in the very cycle of the ramp start that takes a waiting commit (review row
  R5) has a stated outcome but no test, since the bench cannot place an SPI write on one `clk`
  edge.
- In run r020 the two sign-off configurations ran side by side and ran the machine out of
  memory, so release 1.2's sign-off was run again alone on the same database. The `Makefile`
  now runs them one after the other, which has not been run end to end.
- `flow/eco_change.mk` repeats the six lines of `flow/final.mk` that seal and fill the GDS.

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
--only lock,design,bench` on the patched sources of release 1.2. It took 8 min 47 s at 4
threads in a clean clone of commit a483ed1.

`make` builds release 1.1 to the sealed and filled GDS in `build/newburgh/final.gds`: synthesis,
floorplan and pad ring, placement with scan stitching, the clock trunk and tree, global and
detailed routing, the repair stage (`eco`, two rounds), the last repair round (`eco3`), and the
final stage with metal, Activ and GatPoly fill and the seal ring. `make eco-final` builds release
1.2 from it in `build/newburgh_eco/`: the patched sources (`make eco-sources`), their synthesis,
the edit, the repair round and the final stage. `make signoff` builds both, runs both sign-off
configurations side by side (`SIGNOFF_JOBS` jobs each) and then the project's own checks on both
databases (`make own-checks` and `make own-checks-eco`), and fails if any of them fails; give it
`SIGNOFF_ARGS=--record` to renew release 1.2's rows of `runs/signoff.csv`. To build and check
release 1.1 on its own, run `make final`, `signoff run signoff/newburgh.toml` and
`make own-checks`. Each stage keeps its database in
`build/newburgh/` and runs again only when the content of its inputs changes. From a clean
checkout at 8 threads release 1.1's stages took 69 min in run r020 (76 min in r018, the repair
stage 35 min of it), release 1.2's ECO stages 26 min (the edit 17 min) plus about 6 min for its
GDS, seal ring and fill, and the whole `make signoff` 185 min with both configurations side by
side, the DRC deck 80 min of it.

The project needs these tools, all installed on the team's machines: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS signs the chip off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, ngspice, KLayout, the IHP
SG13G2 PDK in `$PDK_ROOT`, Python 3 with pytest, and `xvfb-run` for the layout pictures.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `newburgh_chip` (pads) and `newburgh_core` |
| `tb/` | testbench `newburgh_tb` and reference model `rfp_model_pkg` |
| `eco/` | release 1.2's change as patches of `rtl/`, `tb/` and `design.json` |
| `flow/` | ORFS settings by stage, hook scripts, SDC by mode in `flow/sdc/` |
| `signoff/` | sign-off configurations of release 1.1 and release 1.2, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks |
| `tests/` | model tests and the inputs of the own checks (`tests/cases/`) |
