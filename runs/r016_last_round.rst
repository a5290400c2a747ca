r016: last repair round on r014's database
==========================================

Run r014 left three misses from its second repair round's own route (one buffer at 0.304 pF,
one SRAM input at 0.395 ns of slew at the fast corner, one antenna net). The last repair round
(``eco3``) extracts the second round's routed result, upsizes the drivers of pins over a limit,
buffers an SRAM input still over its slew limit beside its pin, repairs antennas in up to six
rounds and routes only what it changed. It also delays the clock of an SRAM that sets the skew
where the SRAM's timing leaves room.

The run was made in a clone whose build folder held r014's stages from synthesis to the second
repair round. Their inputs are the same at 1a87553, so ``make final`` there kept them and built
the last round and the final stage. The clone then moved to 900b148, which changes only the
pending list. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` then ran
there, and ``make -k own-checks`` ran beside it once the sign-off's parasitics were written.

A first trial of the round (r015, commit a02946a, on the same stages) held every driver to 95% of 0.3 pF as a limit
on the whole design. That limit replaced the Liberty limits that lie above it and flagged 209
drivers, and the trial upsized 340, so it was stopped before its route and the margin dropped.

The round
---------

::

    eco3: before the round
    worst slack max 0.282
    worst slack min 0.040
    eco3: u_core.u_band_south.u_odd_column2.u_macro clock at 2.657 ns against 3.340, hold 0.088226, setup 1.774104, left alone
    eco3: 1 drivers upsized
    eco3: u_core.u_band_north.u_odd_column2.u_macro/A_DIN[19] buffered beside its pin
    eco3: 0 SRAM clock buffers
    eco3: 2 cells new, resized or moved, 2 nets changed, 4 nets to route
    eco3: 0 antenna nets left

Four SRAMs of the south band arrive more than 0.575 ns (derated) ahead of the latest register,
but their inputs have only 0.088 to 0.113 ns of hold slack, against the 0.3 ns that a
``sg13g2_buf_2`` ahead of their clock would need, so none was delayed. The antenna net of r014
was repaired in its second round. The round took 555 s, and the final stage 204 s.

Sign-off
--------

``signoff run signoff/newburgh.toml -j 8 --record``: lock, design, size, structure, equiv,
placement, crossings, antenna, bench, coverage, parasitics, electrical (28 of 28), slack (60 of
60), corners, clocks, constrained, exceptions, sdc, grid, macros, gatesim (24 of 24), power,
mutants, rtl, ir and LVS (24 of 24) passed, and ``routing`` was open on its ``tool:`` row only.
DRC passed in 97 minutes, with the 829 ``Pad.fR`` markers where the kit's bond pads meet their
I/O cells noted and not counted by the command. The verdict::

    SIGNOFF OPEN newburgh (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Full-load power read 69.28 mW (2.38 mW added to each SRAM), and ``--record`` wrote its 20
figures to ``runs/signoff.csv`` (setup +0.282 ns, hold +0.040 ns, cell area 0.706 mm², wire
length 3.49 m), which no later run has yet compared. The own checks then ran under ``make signoff`` and
failed only on the clock tree check (the skew below), as the same checks had beside the
sign-off, from which the figures below come.

.. list-table::
   :header-rows: 1

   * - figure
     - r011
     - r014
     - r016
   * - setup, func slow
     - +0.291 ns
     - +0.282 ns
     - +0.282 ns
   * - hold, func fast / typical / slow
     - +0.052 / +0.115 / +0.219 ns
     - met
     - +0.040 / +0.099 / +0.193 ns
   * - electrical
     - 1 pin over
     - 2 pins over
     - pass
   * - antenna
     - pass
     - 1 net
     - pass
   * - worst SRAM output load, slow
     - 66.8 fF
     - not measured
     - 46.7 fF
   * - worst register or macro clock-pin slew, typical
     - 210 ps
     - 100 ps
     - 100 ps
   * - clock skew, slow (own check)
     - 0.509 (func), 0.778 (shift) ns
     - 0.668 ns
     - 0.668 ns
   * - clock insertion, slow (own check)
     - 3.118 (func), 3.387 (shift) ns
     - 3.226 ns
     - 3.226 ns
   * - static drop at full load, VDD / VSS
     - 0.16% / 0.13% at 40.76 mW (SRAMs at the timer's 2.40 mW)
     - 0.26% / 0.20% (2.38 mW added to each SRAM)
     - 0.26% / 0.20%

Hold at the fast corner fell from +0.052 to +0.040 ns against r011, and setup from +0.291 to
+0.282 ns; both stay above the repair margins' intent of a positive slack.

Own checks (beside the sign-off): reset four-state check, scan flush (four chains of 956, 955,
955 and 955 flops, every scan enable traced through 14 buffers to its pad), BIST on the final
netlist (all twelve macros pass in 10,403 cycles; with data bit 37 of B2.1 stuck, ``BIST_FAIL``
reads 0x0080, B2.1 alone), power ratios (8.1% idle and 37.1% quarter rate), quiet low output
0.475 V, utilization 51.6%, clock gating 97.5%, TopMetal2 spacing and signal layers pass. The
clock tree check fails on the skew, 0.668 ns at the slow corner in every mode, with insertion of
2.558 to 3.226 ns.

Not done
--------

The skew miss stays. Three attempts moved it (r013: 0.601 ns; r014: 0.668 ns; this round: no
SRAM had the hold room). What remains is to give the SRAMs' inputs the hold margin first, or to
place the alley register beside its leaf, and then to delay the early SRAMs.
