# Newburgh-RFP

Newburgh-RFP is an up-the-ramp slope-fitting and cosmic-ray rejection processor for one
4,096-pixel subarray of an infrared focal plane. It takes the readout ASIC's 16-bit
nondestructive reads at 50 Msample/s, keeps a 192-bit state per pixel in twelve 1024x64 SRAMs,
flags jumps against a read-noise and shot-noise threshold, and sends one 48-bit record per pixel
(pooled slope numerator and denominator, jump count, saturation flags) after the last read of a
ramp. The chip is IHP SG13G2 with a 100 MHz core clock and 65 pads. It is **not signed off**.

<img src="doc/images/layout.png" width="360" alt="standard cells and macros of the routed chip">

The picture shows the routed chip of run r011 without its fill cells: the pad ring, the four
macro rows with their pins facing the north and south bands, and the logic in the centre band.

## Targets and results

Figures name the run that made them (records in `runs/`). The RTL is that of commit 8b8f1e8,
which is still the RTL of this commit. Run r011 is `make signoff` from a clean checkout of
463bb2d: it rebuilt every stage to the routed, filled and sealed GDS and ran `signoff run
signoff/newburgh.toml` to its end (decks included) and the own checks. The flow of this commit
is that of r011 with one change to the fill script (b2e5c92, the Activ bars of the DRC
markers), which no run has used yet. Bench figures come from the `signoff` bench check.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput | 1 sample per 2 cycles | 2.00 cycles per sample | bench `+test=full_load` | met |
| core clock, slow corner, 0.3 ns uncertainty, 5% OCV, every mode | 10 ns | +0.291 ns setup slack | r011 | met |
| hold, slow, typical and fast corners, every mode | 0 ns | +0.052 ns (func fast), +0.115 ns typical, +0.219 ns slow | r011 | met |
| input, output and SPI port budgets, 8 pF on outputs | 4.5/1.0, 4.0/0, 20/22 ns | met within the slack check | r011 | met |
| clock insertion from the pad | 3.5 ns | 3.12 ns slow in func and bist, 3.39 ns slow in shift | r011, own check | met |
| clock skew over all sinks | 0.6 ns | 0.51 ns slow in func and bist; 0.78 ns slow in shift (0.47 typical, 0.30 fast) | r011, own check | open |
| clock-pin slew at typical | 150 ps | 210 ps at one register pin of the south band | r011 | open |
| slew, capacitance and fanout | Liberty and SDC limits | one pin: an SRAM's `A_DOUT[5]` drives 66.8 fF against 64 fF | r011 | open |
| flops behind a clock gate | 92% | 97.5% | r011, own check | met |
| macro enables only in access cycles | every cycle | assertions hold in every bench and gate-level run | r011 | met |
| static IR drop at full load | 1.6% | 0.16% VDD, 0.13% VSS at 40.76 mW (15.25 mW of it in the output pads) | r011 | met |
| idle and quarter-rate standard-cell power, typical corner | 15% and 40% of full load | 8.1% and 37.2% (1.90 and 8.67 of 23.31 mW) | r011, own check | met |
| core utilization (cells and macros over the core) | 52% | 51.6% of a 2,740 um core in a 3,460 um die | r011, own check | met |
| router violations, antennas | 0 | 0, 0 | r011 | met |
| four scan chains, balanced | within one flop | 956, 955, 955 and 955 flops, flushed in simulation | r011, own check | met |
| BIST of all twelve macros in parallel on the final netlist | every macro passes | passes in every gate-level run | r011 | met |
| equivalence, crossings, structure, coverage, mutants | pass | pass | r011 | met |
| quiet low output while the east outputs switch | 0.8 V | 0.475 V at the fast corner (16 mA cells) | r011, own check | met |
| DRC and LVS of the sealed GDS | no marker | LVS passes (24 of 24); DRC fails on 5 `AFil.a1` and 1 `AFil.b` markers in the Activ fill bars (removed by b2e5c92, checked with a KLayout script of those two rules on the r010 GDS, not yet by the decks); every other table clean, and the 829 `Pad.fR` markers at the kit's bond pads noted and not counted by the command | r011 (same in r010) | open |

Logic is about 35,000 cells (34,958 without ABC's buffers, run r001) against a planned 31,000,
which `signoff/newburgh.limits.toml` allows up to twice.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the full RTL, the testbench with its reference model (eleven runs,
passing on the RTL and on both netlists), the constraints of the three modes, and the flow from
synthesis to a routed, filled and sealed GDS with its own clock trunk, four scan chains, a scan
enable tree and a two-round repair stage on the routed database. `make signoff` has rebuilt every
stage from a clean checkout and run the sign-off and the own checks (runs r008 to r011); in run
r011 every check of the command ran to its end, decks included. Timing is met at every mode and
corner (r011).

Open, each listed with its figure in `signoff/pending` (run r011): one SRAM
output over its load limit, one register clock pin over the clock slew limit, the shift-mode
clock skew at the slow corner (own check), DRC (6 markers in the Activ fill, which b2e5c92
addresses but which the decks have not yet checked), and the figures record. The routing check's
`top_layer` item is open as a fault of the command, which counts the bond pads of the ports as
routing; `scripts/check_signal_layers.py` stands in for it (tried again on signoff 1.6d). The
design is not signed off.

Since run r008 the flow balances the branches inside each leaf clock tree and caps the
balancing target at 3.2 ns, builds the scan enable as a tree of halves, runs a second repair
round that upsizes drivers, delays SRAM inputs short of hold and routes only what it changed,
and fills the rows with wider filler cells (runs r010 and r011). Run r009 repeated r008 with
the fill of 980cb53, whose filler items are gone; its sign-off process, and that of r010, was
stopped in the decks by a kill command that matched both command lines, and r010's decks were
run again alone (`runs/r009_refilled_repeat.rst`).

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/newburgh.toml --only lock,design,bench,coverage,mutants`, the model
tests in `tests/` (pytest, with the switching simulation in ngspice), the flow through detailed
placement, the floorplan check `scripts/check_floorplan.py` (and its failure on a bad case), and
the early sign-off of the placed database. It took 7 min 55 s at 4 threads in a clean clone of commit 4d60652.

`make` builds the chip to the sealed and filled GDS in `build/newburgh/final.gds`: synthesis,
floorplan and pad ring, placement with scan stitching, the clock trunk and tree, global and
detailed routing, the repair stage (`eco`, two rounds), and the final stage with metal, Activ and GatPoly
fill and the seal ring. `make signoff` then runs the full sign-off and the project's own checks
(`make own-checks`) and fails if either fails. Each stage keeps its database in
`build/newburgh/` and runs again only when the content of its inputs changes. From a clean
checkout at 8 threads the stages took about 55 min (run r011, the repair stage 26 min of it);
the sign-off took 15 min without its decks, and the decks 75 min (run r011: LVS 29 min, DRC
73 min, side by side).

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
