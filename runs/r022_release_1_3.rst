r022: release 1.3, build and sign-off
=====================================

Run r022 built release 1.3 in a clean clone with an empty build folder. Releases 1.1 and 1.2
were built first by ``make build/newburgh_eco/final.gds NUM_CORES=8`` at commit 44cea09
(112 min: release 1.1's stages 78 min, release 1.2's ECO stages 34 min). The clone was then
brought to commit b20457d, whose changes touch no input of those stages, and ``make signoff
NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` found them built and ran the rest
(115 min). A first start of ``make signoff`` at commit 4d8d46d was stopped in the edit
stage, because that ``Makefile`` did not build release 1.3's synthesis, which the ``equiv``
check reads. Commit b20457d adds it, and the release 1.3 folder was emptied before the second
start.

Releases 1.1 and 1.2
--------------------

The final DEFs of both equal run r020's byte for byte::

    check_release_defs: the DEFs of releases 1.1, 1.2 are unchanged

Release 1.3 stages
------------------

The stages gave the trial's layout of run r021, with a final DEF equal to the trial's second
layout byte for byte::

    eco13: spare group 39, 55.1 um and 29.0 um from the clear gates
    eco13: 18 clock nets given release 1.1's wires
    eco13: 71 nets in the way of the given-back wires, to be routed again
    eco13: 53 metal fill shapes removed beside the given-back wires
    eco13 route: 3 new wire shapes within spacing of other nets, whose nets go to .../route_extra.txt
    eco13 route: 72 metal fill shapes removed beside the new wires; new wires on Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    eco13 final: no antenna violation
    report_clock_routes: 18 of 18 restored nets have the wires of build/newburgh/final.def
    compare_gds_layers: PASS every layer outside the changed ones is equal

The edit took 24 s, the route 186 s in two rounds (three nets added in the second), the final
files 5 s, and the GDS, seal ring, fill and layer comparison about 9 min. The synthesis of the
patched sources took 30 s.

Sign-off
--------

``signoff run signoff/newburgh_eco13.toml -j 14 --record`` took 97 min and gave SIGNOFF FAIL
with 28 checks passed::

    OPEN  routing      5 of 6 items passed, 548 s
            fail top_layer: 47 nets above Metal5: clk on TopMetal2 at 1272.000 3355.000 um, ...
    PASS  lvs          24 of 24 items passed, 2440 s
    FAIL  drc          3 of 5 items passed, 5658 s
            fail rule/M4Fil.c: 5 of '5.18. M4Fil.c : Min. Metal4:filler space to Metal4 is 0.42 um' ...
            fail rule/M5Fil.c: 27 of '5.18. M5Fil.c : Min. Metal5:filler space to Metal5 is 0.42 um' ...
    FAIL  goals        8 of 10 items passed, 0 s
            fail cells_added: 1 (at most 0)
            fail cells_removed: 1 (at most 0)
    PASS  faults       2 of 2 items passed, 104 s
    SIGNOFF FAIL newburgh_eco13 (not signed off): 28 passed; failed: drc, goals; open: routing

``frozen`` passed 11 of 11 items. Its figures are 0 cells moved, 0 resized and 111 nets
rerouted, and 1 cell added and 1 removed. The two are the revision pair of bit 0: release 1.2's
netlist has the tie-high ``u_other`` with no connection and release 1.3's has the tie-low
``u_drive`` with none, while both cells keep their places, which the ``placement`` and
``base_layers`` items confirm. They stand in ``signoff/pending`` as ``tool:`` rows.

The fill markers lie beside new wires. The edit and the route removed the database's metal fill
within the wires' spacing of new and given-back wires (0.21 um, 0.24 um for wide wires), and the
kit's fill rules want 0.42 um. Commit 8bbc05f keeps 0.42 um. A KLayout probe of the two rules
found exactly the 32 shapes on this run's GDS, and none on any metal layer of the GDS that the
fixed stages built in the trial's build folder (``build/newburgh_eco13c``, 155 fill shapes
removed against 125 here, GDS layer comparison passed). The decks have not run on that layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r020)
     - release 1.3 (r022)
   * - setup slack, slow corner, ``func``
     - +0.361 ns
     - +0.366 ns
   * - hold slack, fast corner
     - +0.026 ns
     - +0.050 ns
   * - clock skew as sign-off measures it
     - 1.718 ns
     - 1.732 ns
   * - IR drop, VDD and VSS
     - 0.26%, 0.21%
     - 0.26%, 0.20%
   * - power at full load (sign-off workload)
     - 69.42 mW
     - 69.41 mW
   * - utilization
     - 51.92%
     - 51.92%

Own checks and timing
---------------------

``make own-checks-eco13`` passed every check: the reset check, scan flush (four chains, 363
spares left out, the six used ones kept), BIST on the final netlist (all twelve macros in
10,403 cycles, a stuck bit failing B2.1 alone), power ratios, the quiet low (0.475 V),
floorplan (51.9%), clock tree, clock gating (97.4%), TopMetal2 spacing, signal layers and the
revision ties (16 pairs give 0x0103).

.. list-table::
   :header-rows: 1

   * - clock tree, own check
     - release 1.2 (r020)
     - release 1.3 (r022)
   * - latest sink, slow corner
     - 3.358 ns (3.526 ns derated)
     - 3.306 ns (3.471 ns derated)
   * - skew, slow, ``func`` / ``shift``
     - 0.492 / 0.521 ns
     - 0.477 / 0.481 ns
   * - skew, typical and fast, at most
     - 0.387, 0.288 ns
     - 0.354, 0.257 ns

Power at the typical corner is 23.39 mW of standard cells at full load, 1.91 mW idle (8.1%) and
8.72 mW at quarter rate (37.3%), with the SRAMs at 30.95 mW counted per access
(``build/newburgh_eco13/power_ratios.txt``). ``make eco13-timing`` gave +0.366 ns of setup and
+0.050 ns of hold, and +5.448 ns of setup and +0.295 ns of hold on the paths through the new
nets.

Hand-off
--------

``make views-eco13`` built and read back the views in 107 s, and ``make pad-table-eco13
RUN=r022`` gave a pad table equal to release 1.2's. The layout picture in ``doc/images`` is
``make build/newburgh_eco13/layout.png``. These ran beside the sign-off, on the final files.

Not run
-------

``make signoff-all`` and ``signoff run --release`` were not run. The sign-offs of releases 1.1
and 1.2 were not repeated, since their final DEFs equal run r020's.
