# Newburgh-RFP

Newburgh-RFP is an up-the-ramp slope-fitting and cosmic-ray rejection processor for one
4,096-pixel subarray of an infrared focal plane. It takes the readout ASIC's 16-bit
nondestructive reads at 50 Msample/s, keeps a 192-bit state per pixel in twelve 1024x64 SRAMs,
flags jumps against a read-noise and shot-noise threshold, and sends one 48-bit record per pixel
(pooled slope numerator and denominator, jump count, saturation flags) after the last read of a
ramp. The chip is IHP SG13G2 with a 100 MHz core clock and 65 pads. It is **not signed off**: its last sign-off (run r018) is SIGNOFF OPEN, with 28 checks passed and one item open as a fault of the command.

<img src="doc/images/layout.png" width="360" alt="standard cells and macros of the routed chip">

The picture shows the routed chip of run r018 without its fill cells: the pad ring, the four
macro rows with their pins facing the north and south bands, and the logic in the centre band.

## Release 1.1

Release 1.1 is the design of run r018, `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a
clean checkout of commit 7bc6b90 with an empty build folder. `signoff run` gave SIGNOFF OPEN,
with every check passed but one item, and every own check passed, so the chip is **not signed
off**.

- The `routing` check's `top_layer` item fails as a fault of the command, which counts the
  chip's 47 ports as routing on TopMetal2 because a padded chip's ports are its bond pads.
  Every signal wire and via is on Metal1 to Metal5 (`scripts/check_signal_layers.py`).

Against release 1.0 (commit c9ef854, run r016), the clock skew at the slow corner went from
0.668 ns to 0.474 ns (0.479 ns in the test modes), within its 0.6 ns limit, and the scan capture
cycle is timed as the `capture` mode. A following sign-off of the same database passed the
`record` check against the `runs/signoff.csv` that r018 wrote. `signoff run --release` was not
run, since its bars allow nothing open. The hand-off views, the pad table and the power figures
come from r018's database.

The commits after 7bc6b90 change only comments in the flow scripts (compared with the comment
lines stripped), the documents and the records. The stage inputs still differ in content, so a
build of this commit starts again from synthesis. `make final NUM_CORES=8` from a clean checkout
of 44d94dd, whose flow is that of this commit, took 64 min and wrote a final DEF and netlist equal
to r018's but for their comment lines, and `signoff run --only timing` on it read r018's setup
(+0.409 ns) and hold (+0.049 ns). Its decks and own checks were not run.

## Targets and results

Figures name the run that made them (records in `runs/`). The RTL is that of commit 8b8f1e8,
which is still the RTL of this commit. Run r018 is `make signoff` from a clean checkout of
7bc6b90, with its own checks. Bench figures come from the `signoff` bench check.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput | 1 sample per 2 cycles | 2.00 cycles per sample | bench `+test=full_load` | met |
| core clock, slow corner, 0.3 ns uncertainty, 5% OCV, every mode | 10 ns | +0.409 ns setup slack in func and bist (+2.950 ns in shift and capture at 50 ns) | r018 | met |
| hold, slow, typical and fast corners, every mode | 0 ns | +0.049 ns (func fast), +0.111 ns typical, +0.170 ns slow; shift +0.051 ns and capture +0.051 ns fast | r018 | met |
| input, output and SPI port budgets, 8 pF on outputs | 4.5/1.0, 4.0/0, 20/22 ns | met within the slack check | r018 | met |
| clock insertion from the pad | 3.5 ns | 3.300 ns slow (3.465 ns with the late derate), 2.171 typical, 1.509 fast, every mode | r018, own check | met |
| clock skew over all sinks | 0.6 ns | 0.474 ns slow in func and bist, 0.479 ns in shift and capture (0.355 typical, 0.257 fast at most) | r018, own check | met |
| clock-pin slew at typical | 150 ps | 100 ps (the root clock gates at the pad; 144 ps at the slow corner) | r018 | met |
| slew, capacitance and fanout | Liberty and SDC limits | met; worst SRAM output 39.8 fF against 64 fF at the slow corner | r018 | met |
| flops behind a clock gate | 92% | 97.5% | r018, own check | met |
| macro enables only in access cycles | every cycle | assertions hold in every bench and gate-level run | r018 | met |
| static IR drop at full load | 1.6% | 0.26% VDD, 0.20% VSS (SRAM current counted per access) | r018 | met |
| idle and quarter-rate standard-cell power, typical corner | 15% and 40% of full load | 8.1% and 37.3% (1.90 and 8.71 of 23.37 mW) | r018, own check | met |
| core utilization (cells and macros over the core) | 52% | 51.7% of a 2,740 um core in a 3,460 um die | r018, own check | met |
| die area | 11,971,600 um² | 11,971,600 um² (3,460 um square) | r018 | met |
| router violations, antennas | 0 | 0, 0 | r018 | met |
| four scan chains, balanced | within one flop | 956, 955, 955 and 955 flops, flushed in simulation | r018, own check | met |
| BIST of all twelve macros in parallel on the final netlist, over SPI | every macro passes | all twelve pass in 10,403 cycles; a stuck data bit in B2.1 fails B2.1 alone | r018, own check | met |
| equivalence, crossings, structure, coverage, mutants | pass | pass; mutants 30 of 30, control 20 of 20 | r018 | met |
| quiet low output while the east outputs switch | 0.8 V | 0.475 V at the fast corner (16 mA cells) | r018, own check | met |
| DRC and LVS of the sealed GDS | no marker | DRC clean, LVS passes (24 of 24); the 829 `Pad.fR` markers where the kit's bond pads meet their I/O cells are noted and not counted by the command | r018 | met |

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

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the full RTL, the testbench with its reference model (twelve runs and
an extra run that checks the stored pixel state in every SRAM, passing on the RTL and on both
netlists), the constraints of the four modes (`func`, `bist`, `shift`, `capture`) with a proof
for the one exception inside a clock, the flow from synthesis to a routed, filled and sealed GDS
with its own clock trunk, a clock tree built to a skew budget (`doc/specification.rst`, Clock
tree skew budget), four scan chains, a scan enable tree and three repair rounds on the routed
database, the hand-off views, the pad table, the power figures and the integration notes
(`doc/integration.rst`).

Open, listed in `signoff/pending`: the routing check's `top_layer` item, a fault of the command
(tried again on signoff 1.6d in run r018). The design is not signed off.

Run r018 (release 1.1) closed the clock skew. The tree step now aims the SRAM clock pins 0.1 ns
ahead of the latest register instead of 0.3 ns, which keeps them inside the registers' spread,
and the repair stage gives the SRAM inputs the hold that this costs with 696 delay cells beside
their pins (10,103 um², 0.049 mW). After its padding rounds the tree step also steps down delay
cells that left a branch past its target. The skew at the slow corner went from 0.668 ns to
0.474 ns (0.479 ns in shift and capture), setup from +0.282 to +0.409 ns, and insertion from
3.226 to 3.300 ns. The capture mode is timed, and met setup and hold without a repair of its own.

Known weaknesses, each listed where it applies:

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
- The eco recipes in the `Makefile` are not among the stage inputs, so a change there does not
  rebuild a stage by itself.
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
tests in `tests/` (pytest, with the switching simulation in ngspice), the flow through detailed
placement, the floorplan check `scripts/check_floorplan.py` (and its failure on a bad case), and
the early sign-off of the placed database. It took 9 min 45 s at 4 threads in a clean clone of commit 559607c.

`make` builds the chip to the sealed and filled GDS in `build/newburgh/final.gds`: synthesis,
floorplan and pad ring, placement with scan stitching, the clock trunk and tree, global and
detailed routing, the repair stage (`eco`, two rounds), the last repair round (`eco3`), and the
final stage with metal, Activ and GatPoly fill and the seal ring. `make signoff` then runs the
full sign-off and the project's own checks (`make own-checks`) and fails if either fails; give it
`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`. Each stage keeps its database in
`build/newburgh/` and runs again only when the content of its inputs changes. From a clean
checkout at 8 threads the stages took 76 min (run r018, the repair stage 37 min of it, beside
a trial run), and the whole `make signoff` 175 min, the DRC deck 89 min of it.

The project needs these tools, all installed on the team's machines: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS signs the chip off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, ngspice, KLayout, the IHP
SG13G2 PDK in `$PDK_ROOT`, Python 3 with pytest, and `xvfb-run` for the layout pictures.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `newburgh_chip` (pads) and `newburgh_core` |
| `tb/` | testbench `newburgh_tb` and reference model `rfp_model_pkg` |
| `flow/` | ORFS settings by stage, hook scripts, SDC by mode in `flow/sdc/` |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks |
| `tests/` | model tests and the inputs of the own checks (`tests/cases/`) |
