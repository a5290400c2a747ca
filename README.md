# Newburgh-RFP

Newburgh-RFP is an up-the-ramp slope-fitting and cosmic-ray rejection processor for one
4,096-pixel subarray of an infrared focal plane. It takes the readout ASIC's 16-bit
nondestructive reads at 50 Msample/s, keeps a 192-bit state per pixel in twelve 1024x64 SRAMs,
flags jumps against a read-noise and shot-noise threshold, and sends one 48-bit record per pixel
(pooled slope numerator and denominator, jump count, saturation flags) after the last read of a
ramp. The chip is IHP SG13G2 with a 100 MHz core clock and 65 pads. It is **not signed off**.

<img src="doc/images/layout.png" width="360" alt="standard cells and macros of the routed chip">

The picture shows the routed chip of run r008 without its fill cells: the pad ring, the four
macro rows with their pins facing the north and south bands, and the logic in the centre band.

## Targets and results

Figures name the run that made them (records in `runs/`). The RTL is that of commit 8b8f1e8,
which is still the RTL of this commit. Run r008 is `make signoff` from a clean checkout of
81bb596, with the fill fix of 21d9c2e pulled in before its final stage. The flow of this commit
is that of 21d9c2e except for the fill script (see below). It rebuilt every stage to the routed, filled and sealed GDS and ran the full
`signoff run signoff/newburgh.toml` and the own checks. Bench figures come from the `signoff`
bench check.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput | 1 sample per 2 cycles | 2.00 cycles per sample | bench `+test=full_load` | met |
| core clock, slow corner, 0.3 ns uncertainty, 5% OCV, every mode | 10 ns | +0.606 ns setup slack | r008 | met |
| hold, slow and fast corners, every mode | 0 ns | -0.093 ns at one macro data pin (slow, func); +0.006 ns elsewhere | r008 | open |
| input, output and SPI port budgets, 8 pF on outputs | 4.5/1.0, 4.0/0, 20/22 ns | no port path among the misses | r008 | met |
| clock insertion from the pad | 3.5 ns | 3.19 ns slow in func and bist, 3.53 ns slow in shift | r008, own check | open |
| clock skew over all sinks | 0.6 ns | 0.93 ns slow in func and bist (the south `bist_fail` leaf at 2.26 ns), 1.27 ns slow in shift, 0.49 ns fast | r008, own check | open |
| clock-pin slew at typical | 150 ps | 285 ps on 3 `bist_fail` pins | r008 | open |
| slew, capacitance and fanout | Liberty and SDC limits | 38 slew pins (scan enable tree, 4.05 ns), 5 pins over 300 fF | r008 | open |
| flops behind a clock gate | 92% | 97.5% | r008, own check | met |
| macro enables only in access cycles | every cycle | assertions hold in every bench and gate-level run | r008 | met |
| static IR drop at full load | 1.6% | 0.16% VDD, 0.13% VSS at 40.5 mW (15.3 mW of it in the output pads) | r008 | met |
| idle and quarter-rate standard-cell power, typical corner | 15% and 40% of full load | 9.0% and 37.7% (2.07 and 8.70 of 23.07 mW) | r008, own check | met |
| core utilization (cells and macros over the core) | 52% | 51.5% of a 2,740 um core (3.86 of 7.50 mm²) in a 3,460 um die | r008, own check | met |
| router violations, antennas | 0 | 0, 0 | r008 | met |
| four scan chains, balanced | within one flop | 956, 955, 955 and 955 flops, flushed in simulation | r008, own check | met |
| BIST of all twelve macros in parallel on the final netlist | every macro passes | passes in every gate-level run | r008 | met |
| equivalence, crossings, structure, coverage, mutants | pass | pass (coverage 100%, mutants 29/30 and 18/20 in r008; 19/20 with the bench of this commit) | r008 | met |
| quiet low output while the east outputs switch | 0.8 V | 0.475 V at the fast corner (16 mA cells) | r008, own check | met |
| DRC and LVS of the sealed GDS | no marker | LVS passes; DRC found 829 items of the recommended rule `Pad.fR` at the bond pads and 585 filler width and space items from the fill script (removed by 980cb53, not yet re-run); two deck tables had not finished when this landed | r008 | open |

Logic is about 35,000 cells (34,958 without ABC's buffers, run r001) against a planned 31,000,
which `signoff/newburgh.limits.toml` allows up to twice.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the full RTL, the testbench with its reference model (eleven runs,
passing on the RTL and on both netlists), the constraints of the three modes, and the flow from
synthesis to a routed, filled and sealed GDS with its own clock trunk, four scan chains and a
repair stage on the routed database. `make signoff` has run end to end from a clean checkout
(run r008).

Open, each listed with its figure in `signoff/pending` (run r008): one hold miss at a macro data
pin, the electrical limits (the top of the scan enable tree and five capacitance pins), clock-pin
slew and skew on the south band's `bist_fail` leaf, clock insertion and skew in shift mode, DRC,
and the figures record. The routing check's `top_layer` item is open as a fault of the command,
which counts the bond pads of the ports as routing; `scripts/check_signal_layers.py` stands in for
it. The design is not signed off.

Since run r008, this commit changes the fill script (980cb53: filler width and space, checked
with the kit's filler rules on the r008 GDS but not yet by the sign-off decks), the bench (the
FIFO depth step that kills mutant 106; bench and gate-level runs pass on the r008 netlists), and
the scan-chain trace of `scripts/check_floorplan.py`, which stopped at the repair stage's delay
cells in the `make signoff` run of r008 and passes on the same database now. A spread repair that
also takes the tree builder's repeaters and the driver's place into account is the next change
of the flow (see `runs/r008_repair_stage.rst`); it is not in this commit.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/newburgh.toml --only lock,design,bench,coverage,mutants`, the model
tests in `tests/` (pytest, with the switching simulation in ngspice), the flow through detailed
placement, the floorplan check `scripts/check_floorplan.py` (and its failure on a bad case), and
the early sign-off of the placed database. It took 9 min 5 s at 4 threads in a clean clone of commit e710e56.

`make` builds the chip to the sealed and filled GDS in `build/newburgh/final.gds`: synthesis,
floorplan and pad ring, placement with scan stitching, the clock trunk and tree, global and
detailed routing, the repair stage (`eco`), and the final stage with metal, Activ and GatPoly
fill and the seal ring. `make signoff` then runs the full sign-off and the project's own checks
(`make own-checks`) and fails if either fails. Each stage keeps its database in
`build/newburgh/` and runs again only when the content of its inputs changes. From a clean
checkout at 8 threads the stages took about 50 min; the sign-off took 20 min without its decks,
LVS 40 min, and DRC over 95 min.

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
