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

Figures name the run that made them (records in `runs/`). Runs r001 and r002 were made on the RTL
of commit 72711aa; the bench figures come from `signoff run signoff/newburgh.toml --only bench` on
commit 81617b2.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput | 1 sample per 2 cycles | 2.00 cycles per sample | bench `+test=full_load` | met on RTL |
| core clock, slow corner, 0.3 ns uncertainty, 5% OCV | 10 ns | +0.856 ns slack at placement, ideal clocks | r002 | open: -2.65 ns after the stock tree |
| hold, slow and fast corners | 0 ns | -0.339 ns at placement | r002 | open |
| input port `in_*` | 4.5 ns max, 1.0 ns min | +2.928 ns setup, +0.464 ns hold, placement | r002 | open until the tree |
| output port `out_*`, 8 pF | 4.0 ns max | +0.470 ns setup, placement | r002 | open: output hold not yet repaired |
| SPI | 20 ns in, 22 ns out | +21.1 ns setup, placement | r002 | open until the tree |
| modes `func`, `bist`, `shift` | all timed | SDC of each mode passes the early sign-off | r002 | open: no full timing run |
| clock insertion from the pad | 3.5 ns | 6.3 ns with the stock tree | r002 | open |
| clock skew | 0.6 ns | 4.4 ns with the stock tree | r002 | open |
| flops behind a clock gate | 92% | 3,575 of 3,749 core flops (95.4%) in unit synthesis | r001 | estimate, own check not yet run on the final netlist |
| macro enables only in access cycles | every cycle | assertions hold in every bench run | bench | met on RTL |
| idle and quarter-rate power | 15% and 40% of full load | not measured | | open |
| static IR drop | 1.6% at full load | not measured | | open |
| core utilization | 52% | 51.6% after global route | r002 | met |
| global-route overflow | 0 | 0 on every layer | r002 | met |
| BIST of all twelve macros in parallel | every macro passes | passes on RTL | bench `+test=bist` | open on the final netlist |
| sealed and filled GDS, DRC and LVS clean | no marker | not yet built | | open |

Logic is about 35,000 cells (34,958 without ABC's buffers, run r001) against a planned 31,000,
which `signoff/newburgh.limits.toml` allows up to twice.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the full RTL, the testbench with its reference model (eleven runs, all
passing), the constraints of the three modes, and the flow from synthesis through global route on
the designed floorplan and power grid.

Open: the clock tree, scan stitching, detailed routing, the sealed and filled GDS, the full
sign-off, and the project's own checks of scan shift, reset, clock insertion and skew, power
ratios, gated flops and TopMetal2 spacing. `signoff/pending` and `tb/pending` list what the
sign-off command still fails, with figures.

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
