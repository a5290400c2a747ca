r018: release 1.1, clean build and sign-off
===========================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean clone of 7bc6b90 with an empty
build folder. It built every stage from synthesis to the sealed and filled GDS, ran every check
of ``signoff run`` to its end, decks included, and then the own checks. It exited 0 after
10,525 s. The flow is that of trial r017 (the tree step's code at 7bc6b90 differs only in how
it takes a cell out), and every figure of the layout and its timing equals r017's.

Stage times at 8 threads::

    synth 30 s, floorplan 29 s, global_place 124 s, place 107 s, cts 322 s, grt 413 s,
    route 877 s, eco 2239 s, eco3 182 s, final 243 s

Sign-off
--------

::

    PASS  lvs          24 of 24 items passed, 2215 s
    PASS  drc          3 of 3 items passed, 5360 s
            note: not counted: 829 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    OPEN  routing      5 of 6 items passed, 1040 s
    SIGNOFF OPEN newburgh (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but ``routing``, whose ``top_layer`` item is the ``tool:`` row of
``signoff/pending`` (the 47 ports counted on their TopMetal2 bond pads). ``--record`` wrote 20
figures to ``runs/signoff.csv``. A following run on the same database,
``signoff run --only lock,design,bench,coverage,size,equiv,structure,crossings,placement,macros,grid,routing,antenna,power,ir,timing,goals,record -j 8 --out build/signoff/follow``,
passed ``record`` (21 of 21) and every other check that it ran, with ``routing`` open on its row
(SIGNOFF PARTIAL, 322 s).

The own checks passed: reset four-state check, scan flush, BIST on the final netlist, power
ratios, quiet low output, floorplan and utilization, clock tree, clock gating, TopMetal2 spacing
and signal layers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r016 (release 1.0)
     - r018 (release 1.1)
   * - setup, slow (func and bist)
     - +0.282 ns
     - +0.409 ns
   * - hold, fast / typical / slow
     - +0.040 / +0.099 / +0.193 ns
     - +0.049 / +0.111 / +0.170 ns
   * - shift, setup slow / hold fast
     - +3.486 / +0.052 ns
     - +2.950 / +0.051 ns
   * - capture, setup slow / hold fast
     - not a mode
     - +2.950 / +0.051 ns
   * - clock skew, slow (func and bist / shift and capture)
     - 0.668 / 0.668 ns
     - 0.474 / 0.479 ns
   * - clock skew, typical (func / shift)
     - 0.453 / 0.453 ns
     - 0.328 / 0.355 ns
   * - clock skew, fast (func / shift)
     - 0.330 / 0.330 ns
     - 0.249 / 0.257 ns
   * - insertion, slow (with the late derate)
     - 3.226 ns (3.387 ns)
     - 3.300 ns (3.465 ns)
   * - insertion, typical / fast
     - 2.128 / 1.491 ns
     - 2.171 / 1.509 ns
   * - SRAM clock pins, slow
     - 2.558 to 2.818 ns
     - 2.825 to 2.972 ns
   * - clock delay cells, slow
     - 519, 101.2 ns in all, 1.06 mW
     - 531, 104.7 ns in all, 1.16 mW
   * - SRAM input delay cells (repair stage)
     - 129, 1,873 um², 0.006 mW
     - 696, 10,103 um², 0.049 mW
   * - clock network power, full load, typical
     - 11.01 mW of 23.27 mW
     - 11.08 mW of 23.37 mW
   * - idle and quarter rate against full load
     - 8.1% and 37.1%
     - 8.1% and 37.3%
   * - cell area
     - 706,170 um²
     - 716,808 um²
   * - worst SRAM output load, slow
     - 46.7 fF
     - 39.8 fF
   * - worst clock-pin slew, typical
     - 100 ps
     - 100 ps
   * - static drop, VDD / VSS
     - 0.26% / 0.20%
     - 0.26% / 0.20%
   * - power at full load (sign-off)
     - 69.28 mW
     - 69.39 mW

The delay cell powers come from the sign-off's per-instance power report at full load. The clock
delay cells are those named ``clock_delay_*`` and every ``sg13g2_dlygate`` cell that clk reaches
as a clock (``scripts/report_clock_cells.tcl``).

Latest and earliest sinks at the slow corner in ``func``::

    3.300  u_core.u_band_south.capture[0][95]$_DFFE_PP_/CLK
    3.179  u_core.u_band_south.write_data_hold[141]$_DFFE_PP_/CLK
    3.173  u_core.u_band_south.write_data_hold[127]$_DFFE_PP_/CLK
    3.171  u_core.u_band_south.capture[0][234]$_DFFE_PP_/CLK
    3.171  u_core.u_band_south.capture[0][232]$_DFFE_PP_/CLK

    2.825  u_core.u_band_south.u_even_column2.u_macro/A_BIST_CLK
    2.826  u_core.u_update.variance_negative5$_DFFE_PP_/CLK
    2.828  u_core.u_band_south.u_even_column2.u_macro/A_CLK
    2.838  u_core.u_update.square_next5[26]$_SDFFCE_PP1P_/CLK
    2.864  u_core.u_band_south.u_even_column1.u_macro/A_BIST_CLK

In ``shift`` and ``capture`` the ``spi_sck`` branch's registers come next after
``capture[0][95]`` (3.297 ns), and the ``in_clk`` branch's are the earliest (2.820 ns).

The 0.2 ns later SRAM clock cost 567 more delay cells at the SRAM inputs, 8,230 um² and 0.04 mW.
Setup did not pay for it: the SRAM read paths had 1.0 ns of slack or more, and the worst setup
path moved from +0.282 to +0.409 ns.

Hand-off views
--------------

``make views`` on this database built and read back every view in 104 s, now with
``newburgh_chip_capture.sdc``. ``make pad-table RUN=r018`` found the pad order unchanged.

Left as it was
--------------

The alley register ``capture[0][95]`` is the latest sink, 0.121 ns after the next register,
because its slew buffer adds a stage and its leaf lies 370 um away. The second repair round's
shift trim left the ``spi_sck`` branch at 3.297 ns. The tree is still balanced by padding, with
12 more delay cells than r016, and the trunk, the leaf grouping and the south band's path were
not changed.
