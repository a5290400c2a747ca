r014: clean build of 33c4ab4
============================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of 33c4ab4. Against
run r013 the flow changes in two places:

- A register split off for its clock slew takes the net ahead of its old buffer driver (commit
  9fc0956), so that it keeps its count of stages.
- The second repair round repairs setup by sizing alone on its extracted timing before its other
  repairs (commit 33c4ab4).

Stages: synthesis 37 s, floorplan 37 s, global placement 124 s, placement 105 s, clock tree
260 s, global route 306 s, detailed route 1,105 s, repair stage 1,923 s, final stage 195 s
(69 min in all, against 55 min in r011, with run r013's sign-off beside it for the first half).

Repair stage
------------

The first round started at setup -0.153 ns and hold -0.084 ns on its estimate and ended at
+0.248 and +0.050 ns. The second round started at setup +0.284 ns and hold -0.021 ns on the
extracted result, so the setup sizing found nothing to do. It buffered three SRAM outputs (0.053
to 0.070 pF), upsized 11 drivers, put 129 delay cells on SRAM inputs and routed 375 nets again.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - slack
     - pass
     - setup +0.282 ns (func slow); hold met at every mode and corner
   * - clocks
     - pass, but for its stale pending row
     - worst register or macro clock-pin slew 0.100 ns at typical
   * - electrical
     - fail
     - ``fanout16406`` (``sg13g2_buf_1``) drives 0.304 pF against 0.3 at the slow corner;
       ``A_DIN[19]`` of the north ``u_odd_column2`` SRAM has 0.395 ns of slew at the fast corner
       against 0.38, behind a ``sg13g2_buf_16`` wire repeater
   * - antenna
     - fail
     - ``net13075`` to ``u_formatter.out_data[2]`` at a Metal2 ratio of 559 against 200
   * - routing
     - open
     - ``top_layer`` on its ``tool:`` row

The other checks passed (lock, design, size, structure, equiv, placement, crossings, bench,
coverage, mutants, rtl, parasitics, corners, grid, constrained, sdc, exceptions, power, ir,
gatesim 24 of 24, LVS 24 of 24), and ``clocks`` failed only on its stale pending row. The DRC
decks were stopped unfinished after 75 minutes, to give the machine to run r016, whose layout
differs from this one only in the last repair round.

Both misses come from the second round's own route, after its repairs: the cap and slew were
under their limits on the first round's extraction, and its antenna repair stopped after three
rounds with one net left (``ANT-0002 Found 1 net violations``) without failing. Run r013 had
none of them on the same flow but for the two commits above.

Clock tree (``scripts/check_clock_tree.py`` on the sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - mode
     - slow: insertion, skew (ns)
     - typical
     - fast
   * - func, bist and shift
     - 2.558 to 3.226, 0.668
     - 1.675 to 2.128, 0.453
     - 1.160 to 1.491, 0.330

The latest sinks are five capture registers of the south band (3.212 to 3.226 ns), on the leaf
net whose buffer now also feeds the split register's new buffer through its 1,100 um detour. The
muxed registers of shift mode no longer set the skew. The earliest sinks are the south band's
odd-column SRAMs (2.558 ns).

What followed
-------------

A last repair round (``eco3``, commit a02946a and 1a87553) times the second round's routed
result and mends only what its route left: drivers over a limit are upsized, SRAM inputs still
over their slew limit get a buffer beside the pin, and antennas get up to six rounds. Its first
trial held every driver to 95% of 0.3 pF as a limit on the whole design, which flagged 209
drivers whose own limits are higher and upsized 340, so it was stopped and the margin dropped.

The round also delays the clock of an SRAM that sets the skew, but only where the SRAM's inputs
have 0.3 ns of hold slack and its outputs 0.3 ns of setup slack. On this database the four
candidates had 0.088 to 0.113 ns of input hold slack, so none was delayed and the skew stays as
it is.
