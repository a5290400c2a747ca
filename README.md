# Newburgh-RFP

Newburgh-RFP is an up-the-ramp slope-fitting and cosmic-ray rejection processor for one
4,096-pixel subarray of an infrared focal plane. It takes the readout ASIC's 16-bit
nondestructive reads at 50 Msample/s, keeps a 192-bit state per pixel in twelve 1024x64 SRAMs,
flags jumps against a read-noise and shot-noise threshold, and sends one 48-bit record per pixel
(pooled slope numerator and denominator, jump count, saturation flags) after the last read of a
ramp. The chip is IHP SG13G2 with a 100 MHz core clock and 65 pads. It is **not signed off**.

<img src="doc/images/layout.png" width="360" alt="layout after global route">

The picture shows the placed and globally routed chip of run r002: the pad ring, the four macro
rows with their pins facing the north and south bands, and the logic in the centre band.

## Targets and results

Figures name the run that made them (records in `runs/`). Runs r001 and r002 used the RTL of
commit 72711aa; runs r003 to r006 used the RTL of commit 81617b2, which is still the RTL of this
commit. Run r006 is the first full `signoff run signoff/newburgh.toml` on the routed, filled and
sealed GDS of the flow at commit a8f98c8; its deck checks were run again separately (see
`runs/r006_first_signoff.rst`). Bench figures come from the `signoff` bench check.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput | 1 sample per 2 cycles | 2.00 cycles per sample | bench `+test=full_load` | met |
| core clock, slow corner, 0.3 ns uncertainty, 5% OCV, every mode | 10 ns | -0.652 ns setup slack (27 endpoints) | r006 | open |
| hold, slow and fast corners | 0 ns | -0.242 ns slow, -0.135 ns fast | r006 | open |
| input, output and SPI port budgets, 8 pF on outputs | 4.5/1.0, 4.0/0, 20/22 ns | no port path among the misses | r006 | met |
| clock insertion from the pad | 3.5 ns | 3.32 ns slow, 1.57 ns fast | r006 | met |
| clock skew over all sinks | 0.6 ns | 0.65 ns slow in func and bist, 1.21 ns slow in shift | r006, own check | open |
| clock-pin slew at typical | 150 ps | 432 ps on 16 pins | r006 | open |
| flops behind a clock gate | 92% | 97.5% (3,723 of 3,820) | r006, own check | met |
| macro enables only in access cycles | every cycle | assertions hold in every bench and gate-level run | r006 | met |
| static IR drop at full load | 1.6% | 0.16% VDD, 0.15% VSS at 25.0 mW | r006 | met |
| idle and quarter-rate standard-cell power, typical corner | 15% and 40% of full load | 8.9% and 36.9% (2.03 and 8.42 of 22.78 mW) | r006, own check | met |
| core utilization | 52% | 51% after the clock tree | r005 | met |
| global-route overflow, router violations, antennas | 0 | 0, 0, 0 | r005, r006 | met |
| four scan chains, balanced | within one flop | 4 x 955 flops, flushed in simulation | r005, own check | met |
| BIST of all twelve macros in parallel on the final netlist | every macro passes | passes in every gate-level run | r006 | met |
| equivalence, crossings, structure, coverage, mutants | pass | pass (coverage 100%, mutants 29/30 and 18/20) | r006 | met |
| simultaneous switching of the east outputs | 0.8 V on a quiet low line | 0.83 V at the fast corner | r004 | open |
| DRC and LVS of the sealed GDS | no marker | not yet judged: the deck run did not finish in the session | r006 | open |

Logic is about 35,000 cells (34,958 without ABC's buffers, run r001) against a planned 31,000,
which `signoff/newburgh.limits.toml` allows up to twice.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the full RTL, the testbench with its reference model (eleven runs,
passing on the RTL and on both netlists), the constraints of the three modes, and the flow from
synthesis to a routed, filled and sealed GDS with its own clock trunk and four scan chains.

Open, each listed with its figure in `signoff/pending`: setup and hold slack after extraction,
the electrical limits, clock skew and clock-pin slew, the deck checks, the ground bounce of the
east outputs, and the figures record. The routing check's `top_layer` item is open as a fault of
the command, which counts the bond pads of the ports as routing; `scripts/check_signal_layers.py`
stands in for it. A first repair round on the routed database (run r007, by hand) gained setup
but lost hold and skew, so it is not yet a stage of the flow. The design is not signed off.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/newburgh.toml --only lock,design,bench,coverage,mutants`, the model tests in
`tests/` (pytest), the flow through detailed placement, the floorplan check
`scripts/check_floorplan.py`, and the early sign-off of the placed database. `make` builds the
chip through global route, `make signoff` rebuilds every stage and runs the full sign-off and the
project's own checks. Each stage keeps its database in `build/newburgh/` and runs again only when
the content of its inputs changes.

The project needs these tools, all installed on the team's machines: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, Python 3 with pytest, and `xvfb-run`
for the layout pictures.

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
