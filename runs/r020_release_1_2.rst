r020: release 1.2, clean build and sign-off
==========================================

Run r020 is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` from a clean
checkout of commit ad1e577 with an empty build folder. It rebuilt release 1.1's stages, ran the
ECO stages of ``flow/eco_change.mk`` on release 1.1's final database, ran both sign-off
configurations side by side, and then the own checks of both databases. It ended after
11,094 s with an error, because the machine ran out of memory at 19:03 while both sign-off runs
were reading their decks' results, and the kernel killed the release 1.2 run (14.4 GB resident)
before its decks, ``faults``, ``goals`` and ``record`` had ended. Release 1.1's sign-off and
every own check of both releases ran to their end. ``signoff run signoff/newburgh_eco.toml -j 14
--record`` was then run again alone on the same database, in the same checkout, and took
4,874 s. The ``Makefile`` at HEAD runs the two configurations one after the other.

Release 1.1
-----------

The rebuild gave release 1.1's final DEF equal to that of run r018, byte for byte, and its
sign-off equals r018's in every figure but the simulation time::

    SIGNOFF OPEN newburgh (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    PASS  record       22 of 22 items passed

Its own checks passed as in r018: skew 0.474 ns (func) and 0.479 ns (shift), insertion 3.300 ns.

Release 1.2
-----------

Stage times at 8 threads, against release 1.1's 4,115 s from synthesis to the final stage::

    eco_synth 28 s, eco_edit 991 s, eco_repair 323 s, eco_final 212 s

The GDS, seal ring and fill of each release took about six minutes more. The edit's report::

    eco cones: 20 endpoints changed or new, 35 new leaf cells, 212 gates to copy
    eco: 391 cells created, 143 of them buffers on release nets, 20 register inputs moved
    eco: 121 gates swept without a load
    eco: 41 spare groups of 9 cells for 35450 logic cells: {update 28} {band_south 5} {input_output 1} {band_north 5} {registers_spi 2}
    eco_edit: 883 cells new, resized or moved, 705 nets changed, 705 nets to route
    eco_repair: 18 cells new, resized or moved, 28 nets changed, 28 nets to route

The sign-off of release 1.2, run alone::

    PASS  bench        17 of 17 items passed, 102 s
    PASS  slack        78 of 78 items passed, 158 s
    PASS  frozen       7 of 7 items passed, 216 s
    PASS  mutants      2 of 2 items passed, 231 s
    PASS  equiv        6 of 6 items passed, 235 s
    OPEN  routing      5 of 6 items passed, 861 s
    PASS  lvs          24 of 24 items passed, 1827 s
    PASS  drc          3 of 3 items passed, 4788 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 76 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN newburgh_eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r020, equal to r018)
     - release 1.2 (r020)
   * - setup, slow corner (func)
     - +0.409 ns
     - +0.361 ns
   * - hold, fast corner (func, capture)
     - +0.049 ns
     - +0.026 ns
   * - hold, shift, fast corner
     - +0.051 ns
     - +0.028 ns
   * - clock skew as sign-off measures it
     - 1.724 ns
     - 1.718 ns
   * - clock skew, own check, slow (func / shift)
     - 0.474 / 0.479 ns
     - 0.492 / 0.521 ns
   * - insertion, own check, slow
     - 3.300 ns
     - 3.358 ns
   * - cell area
     - 716,808 um²
     - 725,606 um²
   * - utilization (sign-off)
     - 51.80%
     - 51.92%
   * - power at full load (sign-off)
     - 69.39 mW
     - 69.42 mW
   * - static drop, VDD / VSS
     - 0.26% / 0.20%
     - 0.26% / 0.21%
   * - clock gating, own check
     - 97.5%
     - 97.4%
   * - scan chains
     - 956, 955, 955, 955
     - 956 each

The ``frozen`` figures are 885 cells added, 121 removed, 0 resized, 0 moved and 1,150 nets rerouted. The 121 removed cells are the gates of the old read mux
and jump test, and the added ones are the copied gates, their tap buffers, the revision ties,
the spares with their tie cells, the three flops and the repair buffers.

Own checks of release 1.2
-------------------------

All passed: the reset check on the patched RTL and synthesis, the scan flush (369 spares left
out, four chains of 956), BIST of all twelve macros on the final netlist in 10,403 cycles and
B2.1 alone failing with a stuck bit, power ratios of 8.1% idle and 37.3% at quarter rate (1.907
and 8.731 of 23.406 mW, 11.103 mW of it in the clock network), the quiet low output (0.475 V),
the floorplan (51.9%), the clock gating (97.4%, 41 spare flops left out), TopMetal2 spacing, the
signal layers and the revision tie pairs (16 of 16 side by side, value 0x0102).

The clock tree check passed, but the ECO moved the tree::

    mode   corner    sinks  min ns  max ns  skew ns
    func   slow       3603   2.866   3.358    0.492
    shift  slow       3852   2.838   3.358    0.521
    func   typical    3603   1.844   2.216    0.373
    func   fast       3603   1.260   1.548    0.288

The latest sink is still the alley register ``u_core.u_band_south.capture[0][95]``, now at
3.358 ns against 3.300 ns in release 1.1, which puts the insertion at 3.526 ns with the late
derate. ``make eco-clock-routes`` lists why: besides the three leaf nets that took a new flop, the
router rerouted 37 clock nets with the same pins, among them the south band's trunks
``clock_free_band1_clk`` and ``clock_pipeline_band1_clk``. The ECO neither held the other nets
nor balanced the leaves again, so this stays open.

A following run of the release 1.2 configuration on the same database, with ``--only
lock,design,size,structure,crossings,frozen,placement,macros,grid,routing,antenna,timing,goals,record``,
passed ``record`` (13 of 13) against the ``runs/signoff.csv`` that the re-run wrote, in 182 s. Its
``goals`` check gave an error only because the bench was left out, so the locked throughput goal
had no figure.

Not done: ``signoff run --release``, and a balance of the tree after the ECO.
