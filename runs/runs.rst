Runs
====

Each row is one run of the flow that decided something. WNS and TNS are setup slack at the slow
corner, hold is the worst hold slack of the slow and fast corners, overflow is global-route
overflow, and area is the standard-cell area. Figures without a clock tree use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm²)
     - note
   * - :doc:`r001_first_synthesis`
     - 2026-12-25
     - synthesis
     -
     -
     -
     -
     -
     - 0.550
     - cell count per unit; ``MAX_READS`` = 64
   * - :doc:`r002_trial_placement`
     - 2026-12-25
     - placement
     - +0.470
     - 0
     - -0.339
     -
     -
     - 0.601
     - ideal clocks, scan flops and clock gates in
   * - :doc:`r002_trial_placement`
     - 2026-12-25
     - global route (stock tree)
     - -2.65
     - -61.4
     - -2.13
     - 0
     - not run
     - 0.701
     - stock clock tree: skew 4.4 ns, insertion 6.3 ns
   * - :doc:`r003_clock_tree`
     - 2026-12-25
     - clock tree
     - +0.59
     - 0
     - +0.05
     -
     - not run
     - 0.67
     - own trunk and balanced leaf trees: insertion 3.16 ns, skew 0.45 ns (slow, placement parasitics)
   * - :doc:`r004_simultaneous_switching`
     - 2026-12-25
     - ngspice, east outputs
     -
     -
     -
     -
     -
     -
     - I/O ground bounce 0.91 V, quiet low line 0.83 V at the fast corner with 30 mA pads; 0.48 V with 16 mA
   * - :doc:`r005_scan_and_route`
     - 2026-12-25
     - detailed route
     - +0.50
     - 0
     - +0.05
     - 0
     - 0 (router)
     - 0.68
     - four chains of 955 flops, scan enable buffered; insertion 3.14 ns, skew 0.44 ns (slow)
   * - :doc:`r006_first_signoff`
     - 2026-12-25
     - sign-off (extracted)
     - -0.652
     - -7.56
     - -0.242
     - 0
     - running
     - 0.68
     - insertion 3.32 ns, skew 0.66 ns (slow, extracted); gatesim, electrical, clocks, routing fail
   * - :doc:`r007_eco_repair`
     - 2026-12-25
     - repair round on ``route.odb`` (by hand, not in the flow)
     - -0.317
     - -0.887
     - -0.038
     - 0
     - 0 (router)
     -
     - insertion 3.40 ns, skew 0.74 ns (slow, extracted); fast hold and slow clock figures worse than needed
   * - :doc:`r008_repair_stage`
     - 2026-12-25
     - detailed route, first build of the new flow (before the repair stage)
     - -0.047
     - -0.192
     - -0.161
     - 0
     - 0 (router)
     -
     - 16 mA pads; insertion 3.07 ns, skew 0.67 ns (slow, extracted)
   * - :doc:`r008_repair_stage`
     - 2026-12-25
     - sign-off of ``make signoff`` from a clean checkout (81bb596, fill fix 21d9c2e)
     - +0.606
     - 0
     - -0.093
     - 0
     - see record
     -
     - one hold miss at a macro data pin; electrical, clocks and the routing check's ``top_layer`` fail
   * - :doc:`r009_refilled_repeat`
     - 2026-12-25
     - ``make signoff`` from a clean checkout (c4482f9), stopped in two deck tables
     - +0.606
     - 0
     - -0.093
     - 0
     - every finished table clean but ``Pad.fR``; no verdict
     -
     - repeats r008 figure for figure, with the fill of 980cb53
   * - :doc:`r010_second_round`
     - 2026-12-25
     - ``make signoff`` from a clean checkout (57c1b28); decks run again alone
     - +0.259
     - 0
     - -0.080
     - 0
     - ``AFil.a1`` 5, ``AFil.b`` 1 (fill bars); LVS passes
     -
     - insertion 3.34 ns, skew 0.60 ns (slow func, extracted); one electrical and one clock-pin miss
   * - :doc:`r011_sram_hold`
     - 2026-12-25
     - ``make signoff`` from a clean checkout (463bb2d), every check to its end
     - +0.291
     - 0
     - +0.052
     - 0
     - ``AFil.a1`` 5, ``AFil.b`` 1 (fill bars); LVS passes
     -
     - insertion 3.12 ns, skew 0.51 ns (slow func); shift skew 0.78 ns; one electrical and one clock-pin miss
   * - :doc:`r012_final_netlist_bist`
     - 2026-12-25
     - BIST and power simulation of the r011 database, no flow stage
     -
     -
     -
     -
     -
     -
     - BIST passes on all twelve macros, a stuck bit fails B2.1 alone; macros 30.9 mW at full load
   * - :doc:`r013_clock_and_outputs`
     - 2026-12-26
     - r011's stages to placement, then the clock tree to sign-off at 628b45f, every check to its end
     - -0.115
     - -0.115
     - +0.050
     - 0
     - clean but the kit's ``Pad.fR``; LVS passes
     -
     - skew 0.601 ns at slow in every mode (shift 0.778 before); clock-pin slew and SRAM load met
   * - :doc:`r014_clean_release`
     - 2026-12-26
     - ``make signoff`` from a clean checkout (33c4ab4); DRC decks stopped unfinished
     - +0.282
     - 0
     - +0.040
     - 0
     - not finished; LVS passes
     -
     - skew 0.668 ns; one buffer at 0.304 pF, one SRAM input slew at fast, one antenna net
   * - :doc:`r016_last_round`
     - 2026-12-26
     - r014's stages to the second repair round, ``eco3`` and final at 900b148, ``make signoff --record``
     - +0.282
     - 0
     - +0.040
     - 0
     - clean but the kit's ``Pad.fR``; LVS passes
     -
     - skew 0.668 ns (own check); electrical, antennas and clock pins met; r015, a trial of the last round, was stopped before its route
   * - :doc:`r017_skew_budget_trial`
     - 2026-12-26
     - r016's stages to placement, then the clock tree to GDS at 589d24e and 7bc6b90; timing and crossings only
     - +0.409
     - 0
     - +0.049
     - 0
     - not run
     -
     - SRAMs 0.1 ns ahead, late branches forward: skew 0.474 ns (func), 0.479 ns (shift and capture); 696 SRAM input delay cells
   * - :doc:`r018_release_1_1`
     - 2026-12-26
     - ``make signoff --record`` from a clean checkout of 7bc6b90 (release 1.1), every check to its end
     - +0.409
     - 0
     - +0.049
     - 0
     - clean but the kit's ``Pad.fR``; LVS passes
     - 0.717
     - SIGNOFF OPEN, routing ``top_layer`` alone; skew 0.474 ns (func), 0.479 ns (shift and capture); every own check passes
   * - :doc:`r019_eco_trial`
     - 2026-12-26
     - release 1.2 ECO stages on r018's database, sign-off without the decks (b2c68a1)
     - +0.305
     - 0
     - +0.027
     - 0
     - not run
     - 0.726
     - grid (spares off the supplies) and fanout (two nets at 9) failed; fixed in ad1e577
   * - :doc:`r020_release_1_2`
     - 2026-12-26
     - ``make signoff --record`` from a clean checkout of ad1e577: release 1.1 rebuilt and signed off, release 1.2 ECO built, signed off alone after an out-of-memory stop
     - +0.361
     - 0
     - +0.026
     - 0
     - clean but the kit's ``Pad.fR``; LVS passes
     - 0.726
     - release 1.1 equal to r018; release 1.2 SIGNOFF OPEN, routing ``top_layer`` alone, frozen and goals pass; skew 0.492 ns (func), 0.521 ns (shift)
   * - :doc:`r021_metal_eco_trial`
     - 2026-12-26
     - release 1.3 metal ECO stages on r020's databases (6cd2a7e, then ac2e8d6), sign-off without the bench groups and the decks' end
     - +0.366
     - 0
     - +0.050
     - 0
     - not run to its end
     - 0.726
     - first layout failed routing and LVS on three shorts (router patches missed); second layout passed routing; 18 clock nets given back
   * - :doc:`r022_release_1_3`
     - 2026-12-27
     - releases 1.1 and 1.2 from a clean checkout of 44cea09, then ``make signoff --record`` at b20457d: release 1.3 built and signed off
     - +0.366
     - 0
     - +0.050
     - 0
     - 32 fill markers (M4Fil.c, M5Fil.c); LVS passes
     - 0.726
     - SIGNOFF FAIL on drc and on goals (revision tie counted); 18 clock nets given back, latest sink 3.306 ns, skew 0.477 ns; every own check passes
   * - :doc:`r023_release_2_0_first_layout`
     - 2026-12-27
     - ``make final`` from an empty build folder at ad5b18e (release 2.0 RTL), then ``make signoff --record`` at a12d573, stopped after 29 checks
     - +0.310
     - 0
     - +0.045
     - 0
     - not run to its end; LVS passes
     - not recorded
     - WNS and hold from the repair round's own timing; clock tree missed at the slow corner: skew 0.658 ns, latest sink 3.525 ns (one north leaf group); every ended check passed, routing open on ``top_layer``
   * - :doc:`r024_release_2_0`
     - 2026-12-27
     - clock step, last round and final stage on r023's repair result at 6b8b1c1, then ``make signoff --record`` at 6b8b1c1
     - +0.150
     - 0
     - +0.048
     - 0
     - clean; LVS passes
     - 0.726
     - release 2.0: SIGNOFF OPEN, routing ``top_layer`` alone; three faults pass; skew 0.521 ns (func), 0.534 ns (shift), latest sink 3.356 ns; every own check passes
   * - :doc:`r025_release_2_0_clean`
     - 2026-12-27
     - ``make signoff --record`` from a clean checkout of 595019a with an empty build folder
     - +0.150
     - 0
     - +0.048
     - 0
     - clean; LVS passes
     - 0.726
     - release 2.0 rebuilt in one command (2 h 57 min): databases, sign-off figures and own-check log equal to r023's and r024's; SIGNOFF OPEN, routing ``top_layer`` alone
