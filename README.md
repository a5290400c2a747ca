# Newburgh-RFP

Newburgh-RFP is an up-the-ramp slope-fitting and cosmic-ray rejection processor for one
4,096-pixel subarray of an infrared focal plane. It takes the readout ASIC's 16-bit
nondestructive reads at 50 Msample/s, keeps a 192-bit state per pixel in twelve 1024x64 SRAMs,
flags jumps against a read-noise and shot-noise threshold, and sends one 48-bit record per pixel
(pooled slope numerator and denominator, jump count, saturation flags) after the last read of a
ramp. The chip is IHP SG13G2 with a 100 MHz core clock and 65 pads. It is **not signed off**: its last sign-off (run r016) is SIGNOFF OPEN, with 28 checks passed and one item open as a fault of the command.

<img src="doc/images/layout.png" width="360" alt="standard cells and macros of the routed chip">

The picture shows the routed chip of run r016 without its fill cells: the pad ring, the four
macro rows with their pins facing the north and south bands, and the logic in the centre band.

## Release 1.0

Release 1.0 is the design of run r016, the last of this closure. `signoff run
signoff/newburgh.toml` gave SIGNOFF OPEN on it, with every check passed but one item, and one
own check misses, so the chip is **not signed off**. Its hand-off views come from `make views`
on that database. The release commit is named at the end of this section.

- The `routing` check's `top_layer` item fails as a fault of the command, which counts the
  chip's 47 ports as routing on TopMetal2 because a padded chip's ports are its bond pads.
  Every signal wire and via is on Metal1 to Metal5 (`scripts/check_signal_layers.py`).
- The clock skew at the slow corner is 0.668 ns against 0.6 ns in every mode (own check
  `scripts/check_clock_tree.py`), after three attempts (runs r013, r014 and r016).

`signoff run --release` was not run, since its bars allow nothing open.

Release 1.0 is commit c9ef854. The commit after it only names it here and updates the records of
run r016 and of CI.

## Targets and results

Figures name the run that made them (records in `runs/`). The RTL is that of commit 8b8f1e8,
which is still the RTL of this commit. Run r014 is `make signoff` from a clean checkout of
33c4ab4. Run r016 took r014's stages from synthesis to the second repair round, whose inputs
are unchanged since, built the last repair round (`eco3`) and the final stage at 1a87553, and
ran `make signoff SIGNOFF_ARGS=--record` at 900b148, which changes only the pending list; its own checks were also run beside the
sign-off. The flow of this commit is that of r016. Bench figures come from the `signoff` bench
check.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput | 1 sample per 2 cycles | 2.00 cycles per sample | bench `+test=full_load` | met |
| core clock, slow corner, 0.3 ns uncertainty, 5% OCV, every mode | 10 ns | +0.282 ns setup slack in func and bist (+3.486 ns in shift at 50 ns) | r016 | met |
| hold, slow, typical and fast corners, every mode | 0 ns | +0.040 ns (func fast), +0.099 ns typical, +0.193 ns slow; shift +0.052 ns fast | r016 | met |
| input, output and SPI port budgets, 8 pF on outputs | 4.5/1.0, 4.0/0, 20/22 ns | met within the slack check | r016 | met |
| clock insertion from the pad | 3.5 ns | 3.226 ns slow (3.387 ns with the late derate), 2.128 typical, 1.491 fast, every mode | r016, own check | met |
| clock skew over all sinks | 0.6 ns | 0.668 ns slow in every mode (0.453 typical, 0.330 fast) | r016, own check | open |
| clock-pin slew at typical | 150 ps | 100 ps (the root clock gates at the pad; 145 ps at the slow corner) | r016 | met |
| slew, capacitance and fanout | Liberty and SDC limits | met; worst SRAM output 46.7 fF against 64 fF at the slow corner | r016 | met |
| flops behind a clock gate | 92% | 97.5% | r016, own check | met |
| macro enables only in access cycles | every cycle | assertions hold in every bench and gate-level run | r016 | met |
| static IR drop at full load | 1.6% | 0.26% VDD, 0.20% VSS (SRAM current counted per access) | r016 | met |
| idle and quarter-rate standard-cell power, typical corner | 15% and 40% of full load | 8.1% and 37.1% (1.88 and 8.64 of 23.27 mW) | r016, own check | met |
| core utilization (cells and macros over the core) | 52% | 51.6% of a 2,740 um core in a 3,460 um die | r016, own check | met |
| die area | 11,971,600 um² | 11,971,600 um² (3,460 um square) | r016 | met |
| router violations, antennas | 0 | 0, 0 | r016 | met |
| four scan chains, balanced | within one flop | 956, 955, 955 and 955 flops, flushed in simulation | r016, own check | met |
| BIST of all twelve macros in parallel on the final netlist, over SPI | every macro passes | all twelve pass in 10,403 cycles; a stuck data bit in B2.1 fails B2.1 alone | r016, own check | met |
| equivalence, crossings, structure, coverage, mutants | pass | pass; mutants 30 of 30, control 20 of 20 | r016 | met |
| quiet low output while the east outputs switch | 0.8 V | 0.475 V at the fast corner (16 mA cells) | r016, own check | met |
| DRC and LVS of the sealed GDS | no marker | DRC clean, LVS passes (24 of 24); the 829 `Pad.fR` markers where the kit's bond pads meet their I/O cells are noted and not counted by the command | r016 | met |

Logic is about 35,000 cells (34,958 without ABC's buffers, run r001) against a planned 31,000,
which `signoff/newburgh.limits.toml` allows up to twice.

## Power

At the typical corner and full load (a continuous stream with a jump on every twentieth read and
last-read records streaming out) the standard cells take 23.27 mW, 11.01 mW of it in the clock
network, and the twelve SRAMs about 30.9 mW counted per access. The output pads take 15.26 mW,
mostly the 8 pF board loads on the 3.3 V supply. Idle (clocks running, no samples) and quarter
rate take 1.88 and 8.64 mW of standard-cell power, 8.1% and 37.1% of full load. The timer weighs
each SRAM access energy by the probability of its condition and gives the SRAMs only 2.38 mW, so
the sign-off configuration adds the difference to each SRAM (2.38 mW each) for its power and
IR-drop checks. The workloads, windows and figures are in `doc/integration.rst` (run r016, own
check `make power-ratios`).

## Hand-off views

`make views` builds the hand-off views in `build/newburgh/views/` from the final database (run
`make final` first), and reads each one back: KLayout the GDS and the abstract, OpenSTA every
other view. The build fails if one cannot be read. It took 83 s on run r016's database.

| view | contents |
|---|---|
| `newburgh_chip.gds` | the sealed and filled layout |
| `newburgh_chip.lef` | abstract with the outline, the 65 bond-pad pins on TopMetal2 and obstructions on every layer |
| `newburgh_chip.v`, `newburgh_chip_supply.v` | final netlist without and with supply pins, antenna diodes kept |
| `newburgh_chip_slow.spef`, `_typ.spef`, `_fast.spef` | parasitics extracted with the kit's rules, capacitance scaled by 1.12, 1.00 and 0.88 as in sign-off |
| `newburgh_chip_slow.lib`, `_typ.lib`, `_fast.lib` | timing models of the chip in the functional mode, each written in a session of its own corner |
| `sdc/newburgh_chip_func.sdc`, `_bist.sdc`, `_shift.sdc` | the constraints of each mode as the final database resolves them, beside copies of their sources |

`make pad-table RUN=<run>` checks the pad order against the pad-ring script and writes the pad
table of `doc/integration.rst` (run r016) and `views/newburgh_chip_pads.csv`.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the full RTL, the testbench with its reference model (twelve runs and
an extra run that checks the stored pixel state in every SRAM, passing on the RTL and on both
netlists), the constraints of the three modes with a proof for the one exception inside a clock,
the flow from synthesis to a routed, filled and sealed GDS with its own clock trunk, four scan
chains, a scan enable tree and three repair rounds on the routed database, the hand-off views,
the pad table, the power figures and the integration notes (`doc/integration.rst`).

Open, each listed with its figure in `signoff/pending`: the clock skew at the slow corner (own
check) and the routing check's `top_layer` item, a fault of the command (tried again on signoff
1.6d). The design is not signed off.

This session's runs (r012 to r016) closed the shift-mode skew of the muxed registers, the
clock-pin slew, the SRAM output load, the Activ fill markers of DRC and the surviving mutants
14 and 90, and added the last repair round. The skew at the slow corner moved from 0.509 ns
(func) and 0.778 ns (shift) in r011 to 0.601 ns in r013 and 0.668 ns in r014 and r016, because
the register that the slew repair splits off, and the leaf net that feeds it, became the latest
sinks while the south band's odd-column SRAMs stayed the earliest. Delaying those SRAMs' clock
needs more hold slack at their inputs than the 0.09 to 0.11 ns that they have.

Known weaknesses, each listed where it applies:

- The counter saturation run (`+test=counters`) clocks `in_clk` at twice the specified rate, since
  at equal rates the input FIFO never fills and `LOST` cannot reach its limit in a short run.
- No constraint set times the scan capture cycle, and the reset exceptions of shift mode and of
  the SPI slave rest on their written reasons alone (`doc/specification.rst`, Timing exceptions).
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
the early sign-off of the placed database. It took 9 min 42 s at 4 threads in a clean clone of commit c9ef854.

`make` builds the chip to the sealed and filled GDS in `build/newburgh/final.gds`: synthesis,
floorplan and pad ring, placement with scan stitching, the clock trunk and tree, global and
detailed routing, the repair stage (`eco`, two rounds), the last repair round (`eco3`), and the
final stage with metal, Activ and GatPoly fill and the seal ring. `make signoff` then runs the
full sign-off and the project's own checks (`make own-checks`) and fails if either fails; give it
`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`. Each stage keeps its database in
`build/newburgh/` and runs again only when the content of its inputs changes. From a clean
checkout at 8 threads the stages took 69 min (run r014, the repair stage 32 min of it, beside
another sign-off), and the last round 9 min (r016); the sign-off took about 15 min without its
decks, and the decks about 80 min.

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
