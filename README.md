# Newburgh-RFP

Newburgh-RFP is an up-the-ramp slope-fitting and cosmic-ray rejection processor for one
4,096-pixel subarray of an infrared focal plane. It takes the readout ASIC's 16-bit
nondestructive reads at 50 Msample/s, keeps a 192-bit state per pixel in twelve 1024x64 SRAMs,
flags jumps against a read-noise and shot-noise threshold, and sends one 48-bit record per pixel
(pooled slope numerator and denominator, jump count, saturation flags) after the last read of a
ramp. The chip is IHP SG13G2 with a 100 MHz core clock and 65 pads. The current layout is
release 2.0 (`REVISION` 0x0200), a new layout of `rtl/` built by the whole flow. Its RTL is that
of release 1.3 with three mends (review rows R23 to R25 in `doc/design_review.rst`). The chip is
**not signed off**: release 2.0's sign-off (run r024) is SIGNOFF OPEN, with only the routing
check's `top_layer` tool row open. Run r025 rebuilt it from a clean checkout in one `make signoff`
and gave the same databases and verdict.

<img src="doc/images/layout.png" width="360" alt="standard cells and macros of the routed chip">

The picture shows release 2.0 of run r024 without its fill: the pad ring, the four macro rows
with their pins facing the north and south bands, and the logic in the centre band.

## Release 2.0

Release 2.0 is commit 6b8b1c1, built as runs r023 and r024 and signed off as run r024. Run r023
built every stage from an empty build folder with `make final NUM_CORES=8` at ad5b18e (90 min),
and its routed tree missed the skew and insertion limits at the slow corner (0.658 ns and
3.525 ns), because one leaf group of north band capture registers routed later than the tree
step's estimate. Commit 6b8b1c1 adds the clock step stage between the repair rounds and the last
round, which changes no input of the earlier stages. Run r024 ran the clock step, the last round
and the final stage on r023's repair result in a copy of its build folder (17 min), and then
`make signoff NUM_CORES=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record` at 6b8b1c1, which found every
stage built and exited 0 after 92 min (the sign-off 88 min, then the own checks).

Run r025 then ran `make signoff NUM_CORES=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record` once, from a
clean clone of 595019a (whose stage inputs are 6b8b1c1's) with an empty build folder. It exited 0
after 2 h 57 min: 88 min to the sealed and filled GDS, 81 min of sign-off and 8 min of own checks.
Its synthesis and its databases up to the repair rounds equal r023's, and its final database and
DEF equal r024's, by `sha256sum`. Its sign-off verdict, figures and `runs/signoff.csv` rows and
its own-check log equal r024's. `signoff run signoff/newburgh.toml --release -j 10` on r025's
build then gave SIGNOFF FAIL with 30 checks passed (`record` 22 of 22 among them): the release
bars allow no open item, and `routing` failed on its `top_layer` item alone. The record is
`runs/r025_release_2_0_clean.rst`.

`signoff run signoff/newburgh.toml -j 10 --record` gave SIGNOFF OPEN with 29 checks passed:
DRC clean, LVS 24 of 24, `slack`, `clocks`, `electrical`, `ir`, `equiv`, `rtl`, `gatesim`,
`crossings`, coverage (100% of lines and branches), mutants (100%, control 95% by the design's
own bench alone) and the three faults among them. Only the `routing` check's `top_layer` item is
open, the `tool:` row of `signoff/pending`, tried again on signoff 1.6d. Every own check passed
(`make own-checks`, 490 s): the four-state reset check, scan flush (four chains of 953 flops),
BIST on the final netlist (all twelve macros in 10,403 cycles, and B2.1 failing alone with a
stuck bit, also with `PIPELINE_RESET` held), power ratios, the quiet low output, floorplan
(51.9%), clock tree, clock gating (97.7%), TopMetal2 spacing, signal layers and the revision
ties (16 pairs side by side, 0x0200). Setup is +0.150 ns at the slow corner and hold +0.048 ns
at the fast corner.
The clock step brought the skew from 0.658 to 0.521 ns and the latest sink from 3.525 to
3.356 ns at the slow corner. The chip is **not signed off**.

The three mends of release 1.3's RTL:

- The input unit takes the pad inputs at the edge itself, so a sample enters the FIFO, or is
  counted as lost, at the rising edge of `in_clk` that carries its second beat, and a readout
  that stops `in_clk` after the last read of a ramp gets every record (`+test=frames,last_beat`).
- The bands' BIST capture and compare stages are reset by the `clk` reset, so a BIST run with
  `PIPELINE_RESET` held reports a faulty macro (extra bench `+test=bist_fault`, and `make
  bist-final` on the final netlist).
- The `A_BIST_EN` assertion holds the macro's rule in cycles of `clk` and is off while the reset
  is asserted, so an `rst_n` during a BIST run no longer trips it at the next access
  (`+test=bist,bist_pipeline_reset,bist_reset`).

Each test fails on release 1.3's RTL and passes on release 2.0's, and a `[[fault]]` of
`signoff/newburgh.toml` puts each defect back. The run records are
`runs/r023_release_2_0_first_layout.rst` and `runs/r024_release_2_0.rst`.

A fourth `[[fault]]`, `tests/faults/lost_count_width.patch`, widens the input unit's lost-sample
Gray count from three bits to four (`LOST_BITS` in `rtl/rfp_input_unit.sv`), so that `LOST` would
count the samples lost in one stop of `clk` modulo 16 instead of the interface's modulo 8. Since
commit 628902f, `+test=frames,last_beat` stops `clk` through two bursts, one that loses 4 samples
and one that loses 13, and expects `LOST` to read 4 and then 5. On the patched RTL it reads 13
(0x000d) and the run fails. Runs r024 and r025 predate this fault and ran the other three.
`signoff run signoff/newburgh.toml --only faults -j 6`, run in a clean clone of 628902f after
`make synth NUM_CORES=4`, passed all 4 faults in 130 s, with this one caught by
`+test=frames,last_beat`. The RTL is unchanged.

## Earlier releases

Releases 1.1 (run r018, rebuilt in r020), 1.2 (r020) and 1.3 (r022) have their run records in
`runs/`. Release 1.2 was a functional ECO of release 1.1's layout and release 1.3 a metal-only
ECO of release 1.2's. Their patches (`eco/`), stages (`flow/eco_change.mk`, `flow/metal_eco.mk`
and the scripts that they call), sign-off configurations (`signoff/newburgh_eco.toml`,
`signoff/newburgh_eco13.toml`) and tests (`tests/eco/`) stay in the tree outside the build and
CI. They run as they stand at commit c7ab8b6, where `make signoff` builds releases 1.1, 1.2 and
1.3 and signs off release 1.3. Release 1.2's sign-off (r020) was SIGNOFF OPEN on its `top_layer`
tool row alone, and release 1.3's (r022) SIGNOFF FAIL on 32 metal fill markers beside its new
wires and on two goals that count its moved revision tie.

## Targets and results

Figures name the run that made them (records in `runs/`). Release 2.0's come from run r024 at
commit 6b8b1c1, which run r025 repeated from a clean checkout of 595019a with equal figures, and
release 1.3's from run r022. Bench figures come from the `signoff` bench
check.

| target | limit | release 2.0 (r024) | release 1.3 (r022) | state |
|---|---|---|---|---|
| throughput | 1 sample per 2 cycles | 2.00 cycles per sample | 2.00 cycles per sample | met |
| core clock, slow corner, 0.3 ns uncertainty, 5% OCV, every mode | 10 ns | +0.150 ns setup in func and bist (+4.023 ns in shift and capture at 50 ns) | +0.366 ns setup in func and bist (+2.642 ns in shift and capture at 50 ns) | met |
| hold, slow, typical and fast corners, every mode | 0 ns | +0.048 ns (func and capture fast), +0.118 typical, +0.065 slow; shift +0.052 fast | +0.050 ns (func, shift and capture fast), +0.111 typical, +0.173 slow | met |
| input, output and SPI port budgets, 8 pF on outputs | 4.5/1.0, 4.0/0, 20/22 ns | met within the slack check | met within the slack check | met |
| clock insertion from the pad | 3.5 ns | 3.356 ns slow in func and bist, 3.368 ns in shift and capture (3.523 and 3.537 ns with the late derate), 2.246 typical, 1.586 fast | 3.306 ns slow (3.471 ns with the late derate), 2.175 typical, 1.511 fast | met (over with the derate) |
| clock skew over all sinks | 0.6 ns | 0.521 ns slow in func and bist, 0.534 ns in shift and capture (0.417 typical, 0.334 fast at most) | 0.477 ns slow in func and bist, 0.481 ns in shift and capture (0.354 typical, 0.257 fast at most) | met |
| clock-pin slew at typical, register clock pins (sign-off `clocks`) | 150 ps | 150 ps (149.55 ps at `u_core.u_band_south.bist_fail[5]`) | 84 ps | met |
| slew, capacitance and fanout | Liberty and SDC limits | met | met | met |
| flops behind a clock gate | 92% | 97.7% (3,725 of 3,812) | 97.4% | met |
| macro enables only in access cycles | every cycle | assertions hold in every bench and gate-level run | the same | met |
| static IR drop at full load | 1.6% | 0.26% VDD, 0.21% VSS | 0.26% VDD, 0.20% VSS | met |
| idle and quarter-rate standard-cell power, typical corner | 15% and 40% of full load | 8.3% and 36.7% (1.90 and 8.43 of 22.99 mW) | 8.1% and 37.3% (1.91 and 8.72 of 23.39 mW) | met |
| core utilization (cells and macros over the core) | 52% | 51.9% of a 2,740 um core | 51.9% | met |
| die area | 11,971,600 um² | 11,971,600 um² (3,460 um square) | the same outline | met |
| router violations, antennas | 0 | 0, 0 | 0, 0 | met |
| four scan chains, balanced | within one flop | 953 flops each | 956 flops each (363 spares left out) | met |
| BIST of all twelve macros in parallel on the final netlist, over SPI | every macro passes | all twelve pass in 10,403 cycles; a stuck bit in B2.1 fails B2.1 alone, also with `PIPELINE_RESET` held | all twelve pass in 10,403 cycles; a stuck bit in B2.1 fails B2.1 alone | met |
| equivalence, crossings, structure, coverage, mutants | pass | pass; coverage 100% of lines and branches, mutants 100% and control 95% by the design's bench alone; three faults pass | pass; mutants 100% and control 100%; frozen and both faults pass | met |
| quiet low output while the east outputs switch | 0.8 V | 0.475 V at the fast corner | 0.475 V | met |
| DRC and LVS of the sealed GDS | no marker | DRC clean, LVS 24 of 24 | DRC: 5 M4Fil.c and 27 M5Fil.c fill markers beside the new wires; LVS 24 of 24 | met |

Logic is 35,117 cells in release 2.0's synthesized netlist (the sign-off `size` check,
buffers and ties left out) against the specification's planned 31,000, which that check allows
up to 1.5 times, that is 46,500.

## Power

At the typical corner and full load (a continuous stream with a jump on every twentieth read and
last-read records streaming out) the standard cells take 22.99 mW, 11.08 mW of it in the clock
network, and the twelve SRAMs about 30.9 mW counted per access. The output pads take 15.20 mW,
mostly the 8 pF board loads on the 3.3 V supply. Idle (clocks running, no samples) and quarter
rate take 1.90 and 8.43 mW of standard-cell power, 8.3% and 36.7% of full load. The timer weighs
each SRAM access energy by the probability of its condition and gives the SRAMs only 2.38 mW, so
the sign-off configuration adds the difference to each SRAM (2.38 mW each) for its power and
IR-drop checks. The workloads, windows and figures are in `doc/integration.rst` (run r024, own
check `make power-ratios`).

## Hand-off views

`make views` builds the hand-off views in `build/newburgh/views/` from the final database (run
`make final` first), and reads each one back: KLayout the GDS and the abstract, OpenSTA every
other view. The build fails if one cannot be read. On run r024's database it took 94 s.

| view | contents |
|---|---|
| `newburgh_chip.gds` | the sealed and filled layout |
| `newburgh_chip.lef` | abstract with the outline, the 65 bond-pad pins on TopMetal2 and obstructions on every layer |
| `newburgh_chip.v`, `newburgh_chip_supply.v` | final netlist without and with supply pins, antenna diodes kept |
| `newburgh_chip_slow.spef`, `_typ.spef`, `_fast.spef` | parasitics extracted with the kit's rules, capacitance scaled by 1.12, 1.00 and 0.88 as in sign-off |
| `newburgh_chip_slow.lib`, `_typ.lib`, `_fast.lib` | timing models of the chip in the functional mode, each written in a session of its own corner |
| `sdc/newburgh_chip_func.sdc`, `_bist.sdc`, `_shift.sdc`, `_capture.sdc` | the constraints of each mode as the final database resolves them, beside copies of their sources |

`make pad-table RUN=<run>` checks the pad order against the pad-ring script and writes the pad
table of `doc/integration.rst` (run r024, equal to the releases before it) and
`views/newburgh_chip_pads.csv`.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`, rows 1 onward, R1 to R25), the full RTL, the testbench with its
reference model (twelve runs and an extra bench of three runs that checks the stored pixel state
in every SRAM, confirms the capture cycle of the counter and commit sweeps, and holds a data bit
of B2.1 stuck through BIST runs), the constraints of the four modes (`func`, `bist`, `shift`,
`capture`) with a proof for the one exception inside a clock, the flow from synthesis to a
routed, filled and sealed GDS with its own clock trunk, a clock tree built to a skew budget and
stepped on its routed arrivals, four scan chains, a scan enable tree, the revision tie pairs,
three repair rounds on the routed database, the hand-off views, the pad table, the power figures
and the integration notes (`doc/integration.rst`). For release 2.0: the three mends of release
1.3's RTL with a test and a sign-off fault for each, a test and a sign-off fault for the width of
the lost-sample count, the clock step stage, and the sign-off and own checks of run r024, repeated
by one `make signoff` from a clean checkout in run r025.

Open, listed in `signoff/pending`: the routing check's `top_layer` item, a fault of the command
(tried again on signoff 1.6d in runs r024 and r025). The design is not signed off.

Known weaknesses, each listed where it applies:

- With the late derate the latest sink arrives at 3.523 ns in `func` and 3.537 ns in `shift`,
  over 3.5 ns, as in release 1.2. The own check judges the underated figure (3.356 and
  3.368 ns), as the specification's insertion rule says.
- The clock step takes out whole delay cells, so it cannot trim a group that has none of its own
  above its gate. The north group behind `_76954_` kept its 3.342 ns, and the capture registers
  that lie about 400 um from their leaf buffers (`capture[0][344]` to `[351]` among them) stay
  the latest sinks. The specification wants the capture registers at the macro pins, and the
  placement does not hold them there.
- A read of `FRAME_ERRORS` or `LOST` that stops after SPI edge 7 clears the counter unread
  (review row R22). It has no fix or test, and the interface tells the host to complete every
  counter read.
- The power-up case of R25, with the flops starting with `A_BIST_EN` high and the clocks running
  before the first `rst_n`, has no test, since the bench cannot set the flops' start values. From
  such a start the RTL's assertions, the new `A_BIST_EN` check among them, can fire before the
  first reset, when the design's state is undefined.
- `bist_reset` shows R25 only through the RTL's own assertion, since the records are right with
  or without the defect. `last_beat` runs at one phase of `in_clk` to `clk`.
- The sign-off counts a failing run of the extra bench as an error, not as a catch, so the fault
  of R24 is caught by the own BIST check on a synthesis of the patched RTL instead
  (`scripts/bist_final.py --pipeline-reset`).
- Release 2.0 has no spare cells, so a later metal-only change can use only the revision ties
  and the cells that it frees.
- Release 2.0 was first built in two runs (r023 to the repair rounds, r024 from there at
  6b8b1c1). Run r025 then built and signed it off in one `make signoff` from a clean checkout.
  Its `--release` run is SIGNOFF FAIL on the `top_layer` tool row, since the release bars admit
  no pending row.
- `duplicates` lists the second-round recipe of `flow/clock_step.mk` against that of
  `flow/eco.mk`, which is an input of the repair stage and would rebuild it if it changed, a test
  helper of `tests/eco/test_clock_routes.py` against `tests/test_layout_checks.py`, and repeated
  sequences inside `tb/newburgh_tb.sv` that came in with release 1.2's bench patch.
- The counter saturation run (`+test=counters`) clocks `in_clk` at twice the specified rate, since
  at equal rates the input FIFO never fills and `LOST` cannot reach its limit in a short run.
- The reset exceptions of shift, capture and the SPI slave rest on their written reasons alone
  (`doc/specification.rst`, Timing exceptions).
- The tree is balanced by padding with delay cells. The trunk, the leaf grouping and the south
  band's clock path were not redesigned.
- One control mutant in twenty is caught only by the extra bench (95% by the design's own bench
  alone, runs r024 and r025), named by r025's `--release` run: mutant 90, `valid[2]` inverted as the enable of
  `u_core.u_update.last_read3`. As read in `rtl/rfp_update.sv`, not proved, that register
  reaches only the LAST field stored for a pixel whose read saturates or has saturated, which
  no later record uses, so no test at the ports can catch it; the extra bench's stored-state
  monitor does.
- The BIST, scan flush and power simulations have zero delay, and the counted SRAM power rests on
  one Liberty energy per access.
- A repair round that puts a cell on a net with extracted parasitics loses the timer's view of
  that net until it is routed, so such cells go in after the round's timing decisions.
- `flow/scripts/fill.py` stops through `sys.exit`, which KLayout's batch mode returns as 0. The
  final stage still fails then, because the filled GDS it moves into place is missing.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/newburgh.toml --only lock,design,bench,coverage,mutants`, the model
and script tests in `tests/` (pytest, with the switching simulation in ngspice) except those of
the earlier releases' ECO scripts in `tests/eco/`, the flow through detailed placement, the
floorplan check `scripts/check_floorplan.py` (and its failure on a bad case), and the early
sign-off of the placed database. It took 10 min 4 s in a clean clone of commit 628902f
(11 min 54 s at 595019a). The commits after 628902f change only the README.

`make` builds release 2.0 to the sealed and filled GDS in `build/newburgh/final.gds`: synthesis,
floorplan and pad ring, placement with scan stitching and the revision tie pairs, the clock trunk
and tree, global and detailed routing, the repair stage (`eco`, two rounds), the clock step
(`clock_step`), the last repair round (`eco3`), and the final stage with metal, Activ and GatPoly
fill and the seal ring. `make signoff` builds it, runs `signoff run signoff/newburgh.toml`
(`SIGNOFF_JOBS` jobs) and the own checks (`make own-checks`), and fails if either fails. Give it
`SIGNOFF_ARGS=--record` to renew the rows of `runs/signoff.csv`. Each stage keeps its database
in `build/newburgh/` and runs again only when the content of its inputs changes. At 8 threads, in run r025
from a clean checkout, the stages up to the repair rounds took 70 min, the clock step, last
round and final stage 18 min, the sign-off 81 min at 10 jobs, the DRC deck most of it, and the
own checks 8 min: 2 h 57 min in all.

The project needs these tools, all installed on the team's machines: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS signs the chip off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, ngspice, KLayout, the IHP
SG13G2 PDK in `$PDK_ROOT`, Python 3 with pytest, and `xvfb-run` (Debian's `xvfb`) for the layout
picture.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `newburgh_chip` (pads) and `newburgh_core` |
| `tb/` | testbench `newburgh_tb`, reference model `rfp_model_pkg`, and the monitors and fault module of the extra bench |
| `eco/` | the changes of releases 1.2 and 1.3 as patches, which `rtl/` and `tb/` now hold |
| `flow/` | ORFS settings by stage, hook scripts, SDC by mode in `flow/sdc/`; the ECO stages of releases 1.2 and 1.3 |
| `signoff/` | release 2.0's sign-off configuration (`newburgh.toml`), locked limits, pending list; the configurations of releases 1.2 and 1.3 |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks |
| `tests/` | model and script tests, the inputs of the own checks (`tests/cases/`), the fault patches of sign-off (`tests/faults/`) |
