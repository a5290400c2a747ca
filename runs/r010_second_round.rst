r010: branch balancing, the scan enable tree and a second repair round
=======================================================================

``make signoff NUM_CORES=8`` from a clean checkout of 57c1b28. Against run r008 the flow changes
in four places:

- ``clock_balance.tcl`` balances the branches inside each leaf tree after the leaf groups, and
  delays a register or macro pin of its own when it is over 0.25 ns early. Its delay ladder
  takes the longest cell whose delay behind the tree cannot pass the deficit, steps a cell down
  when its pins end up late, and takes out a late ``sg13g2_buf_2``. In the repair stage it adds
  each clock pin's routed offset, read before any net is split.
- ``clock_fanout.tcl`` also splits the tree builder's ``max_length`` repeaters on clock nets,
  counts only clock pins as sinks, and counts the driver's place in a net's spread.
- ``scan_stitch.tcl`` builds the scan enable as a tree of halves (1,026 ``sg13g2_buf_4``, with
  repeaters on wires over 600 um).
- The repair stage has a second round: it extracts the first round's result, upsizes the
  drivers of pins over a slew or capacitance limit, repairs hold with the setup margin kept, and
  routes again only the nets that changed. The rows take ``sg13g2_fill_8`` and ``_4`` first.

Stages: synthesis 27 s, floorplan 28 s, global placement 105 s, placement 82 s, clock tree
203 s, global route 235 s (no overflow), detailed route 679 s, repair stage 1,546 s, final stage
194 s.

Clock tree and repair stage
---------------------------

After the tree (placement parasitics, slow corner) the clk sinks spread over 0.540 ns with the
latest at 3.227 ns (run r008: 0.765 ns). In the repair stage the leaf groups were balanced on
the routed arrivals to 3.348 ns, the latest being one south ``bist_fail`` branch; 120 branches
and pins were then delayed. The first round repaired 14 shift hold pins and hold at both
corners (-0.216 to +0.050 ns on its estimate) and routed everything again. The second round
started at setup +0.258 ns and hold -0.072 ns, upsized 7 drivers, inserted 39 hold buffers and
routed 94 nets again.

Sign-off
--------

``signoff run signoff/newburgh.toml -j 8`` finished every check but the decks before its process
was stopped, with that of run r009, by a kill command that matched both command lines. Its
figures:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, design, size, structure, bench, equiv, coverage, crossings, gatesim, mutants, rtl
     - pass
     - gatesim 22 of 22
   * - antenna, placement, macros, grid, parasitics, power, ir, corners
     - pass
     - 40.9 mW at full load (sum of ``power/instances.tsv``); drop 0.16% on VDD and 0.13% on VSS
   * - constrained, sdc, exceptions
     - pass
     -
   * - slack
     - fail
     - hold -0.080 ns at slow in func, ``write_data_hold[31]`` to ``A_DIN[31]`` of
       ``u_band_north.u_odd_column0``, and -0.002 ns at fast, ``A_DIN[44]`` of
       ``u_odd_column2``, one endpoint each; setup +0.259 ns (func slow)
   * - electrical
     - fail
     - one pin: ``A_DIN[19]`` of ``u_band_north.u_odd_column2``, 0.394 ns at fast against the
       SRAM's 0.38 (r008: 38 slew pins, 5 over 300 fF)
   * - clocks
     - fail
     - one pin: ``capture[0][95]`` of the south band, 206 ps at typical against 150
   * - routing
     - fail
     - ``top_layer``, the 47 port nets on their bond pads (a fault of the command)

The macro of the hold miss is clocked at 3.109 ns and its launching register at 2.905 ns, so the
SRAM's 0.83 ns hold time at slow is met by the data path alone. The repair estimate of the second
round had read +0.05 ns there.

Decks
-----

The decks were then run alone on the same GDS, ``signoff run signoff/newburgh.toml --only
drc,lvs -j 8 --out build/signoff/decks``:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lvs
     - pass
     - 24 of 24 items, 1,740 s
   * - drc
     - fail (3 of 5 items passed), 4,462 s
     - ``AFil.a1`` (Activ filler width, 1.0 um): 5 markers, where Activ fill bars follow the seal
       ring's 45-degree corners (46.9, 59.3 and 3400.6, 3412.8 um) and where two bars meet at a
       corner (1336.2 and 2123.5, 2213.9 um); ``AFil.b`` (space, 0.42 um): 1 marker at 46.9,
       3401.0 um. The 829 ``Pad.fR`` markers where the kit's bond pad meets its I/O cell are
       noted by the command and not counted. Every other table found nothing.

The two longest tables of the extra rules took 61 and 35 minutes here, against over 1 h 55 min
(unfinished) in run r009: the filler count had fallen from about 1,006,000 instances to 316,500.
Commit b2e5c92 makes ``fill.py`` drop any Activ bar that touches a width or space marker of those
two rules' values; a KLayout script of just those two rules finds the 5 and 1 markers on this
GDS and none on its sealed GDS refilled with the new script. The sign-off decks were not run on
the refilled GDS.

Own checks (``make own-checks`` on the same build, then the layout checks after the clock-tree
check with ``make -k``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset, scan flush, quiet low output
     - pass (chains of 956, 955, 955 and 955 flops; 0.475 V)
   * - power ratios at typical
     - pass, full load 23.42 mW, idle 1.995 mW (8.5%), quarter rate 8.833 mW (37.7%)
   * - clock insertion
     - pass in func and bist, 3.340 ns slow; fail in shift, 3.576 ns slow
   * - clock skew
     - fail at slow: 0.601 ns in func and bist, 0.837 ns in shift (r008: 0.929 and 1.272 ns);
       pass at typical (0.415 and 0.510 ns) and fast (0.312 and 0.344 ns)
   * - floorplan on ``final.odb``
     - pass, utilization 51.6%, chains of 956, 955, 955 and 955 flops
   * - gated flops, TopMetal2 spacing, signal layers
     - pass (97.5%; no gap under 5 um; every signal wire on Metal1 to Metal5)

The filler cells of the wider kinds cut the database from about 1,006,000 instances (r008) to
316,500.
