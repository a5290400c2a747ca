r013: shift skew, clock-pin slew and SRAM output load
=====================================================

The flow of commit 628b45f, run with ``make final NUM_CORES=8`` on the stages of run r011 from
the clock tree on (synthesis to placement are unchanged and were kept). Against r011 it changes
three things, each aimed at one miss of r011:

- The ``in_clk`` and ``spi_sck`` root muxes take ``sg13g2_mux2_2``. The tree step aims the
  registers behind them 0.12 ns ahead of the core's latest register in shift and steps a delay
  cell down where they end up late. On the routed database the second repair round steps the
  delay cells ahead of the muxes down while the shift skew falls.
- In the repair stage, a register or macro clock pin over 0.17 ns of routed slew at the slow
  corner gets a buffer of its own beside it.
- The second repair round buffers every SRAM output whose extracted load is over 0.048 pF
  (75% of the SRAM's limit), with a ``sg13g2_buf_4`` placed clear of the halo at the pin.

Stages: clock tree 232 s, global route 275 s, detailed route 996 s, repair stage 1,611 s, final
stage 251 s. ``signoff run signoff/newburgh.toml -j 6 --record`` then ran on the result; its
``runs/signoff.csv`` was not kept, since the run did not pass.

Results
-------

The tree step put both muxed groups within 0.04 to 0.06 ns of its aim (2.909 and 2.889 ns
against 2.946 on its estimate), and the repair stage found nothing to step down: on the
extracted arrivals the muxed registers came in by 3.292 ns and the core's by 3.322 (derated).
The slew split took ``capture[0][95]`` (0.198 ns at the slow corner on the routed tree), and the
second round buffered four SRAM outputs (0.054 to 0.070 pF).

.. list-table::
   :header-rows: 1

   * - figure
     - r011
     - r013
   * - shift skew, slow corner (``scripts/check_clock_tree.py``)
     - 0.778 ns
     - 0.601 ns
   * - func and bist skew, slow corner
     - 0.509 ns
     - 0.601 ns
   * - insertion, slow corner, every mode
     - 3.118 ns (func), 3.387 ns (shift)
     - 3.200 ns
   * - worst register or macro clock-pin slew, typical / slow (``scripts/report_pins.tcl``)
     - 0.210 / 0.258 ns at ``capture[0][95]``
     - 0.100 / 0.145 ns at the root clock gates
   * - worst SRAM output load, slow corner, of 768
     - 0.0668 pF (``A_DOUT[5]``, south ``u_even_column1``)
     - 0.0507 pF (``A_DOUT[62]``, same macro), 0.0133 pF of margin
   * - setup, func slow
     - +0.291 ns
     - -0.115 ns, one endpoint

The worst five clock pins of r011 at the typical corner were ``capture[0][95]`` at 0.210 ns and
the four root clock gates beside the pad at 0.100 ns. In r013 the five are the root gates at
0.100 ns. The worst five SRAM outputs of r011 at the slow corner were 0.0668, 0.0615, 0.0544,
0.0534 and 0.0518 pF, all on the same macro. In r013 they are 0.0507, 0.0444, 0.0422, 0.0418 and
0.0369 pF.

What failed
-----------

The skew at the slow corner was 0.601 ns in every mode, against 0.6. The latest sink was
``capture[0][95]`` itself at 3.200 ns, 0.065 ns after the next (``bist_fail[4]`` of the north
band at 3.135 ns): its new buffer hung on the net of its old driver, so the register gained a
stage. The earliest sinks were the south band's odd-column SRAMs at 2.599 ns. Commit 9fc0956
feeds such a buffer from the net ahead of the old driver instead, so that the register keeps its
count of stages.

Setup missed by 0.115 ns at one endpoint in func and bist, from ``working_reads[3]`` to
``read_request[2]`` of the issue unit, whose last gate is a ``sg13g2_nor3_1`` driving 0.067 pF
through 262 um of wire (1.31 ns of slew). The first repair round left it at -0.112 ns on its
extracted timing, and the second round repairs hold only. Commit 33c4ab4 adds a setup repair by
sizing alone to the second round, ahead of its other repairs; on this run's first-round database
it upsized one cell and reached +0.179 ns.

The second round's own estimate read -18.475 ns of setup after its hold repair and before
routing, on nets whose wires it had not yet routed; the routed result did not show it. The
estimate ahead of the hold repair read -0.112 ns after the SRAM output buffers, the upsizing and
the SRAM input delay cells, so the figure comes from the hold repair's new cells before routing.

Sign-off ran every check to its end: ``SIGNOFF FAIL``, 24 checks passed. ``electrical``,
``clocks``, ``drc`` and ``record`` failed only on their stale pending rows, and ``slack`` on the
setup miss above; ``routing`` was open on its ``tool:`` row. DRC had no marker on the fill of
b2e5c92 (the 829 ``Pad.fR`` markers at the kit's bond pads are noted and not counted by the
command), as in a run of the decks alone on r011's GDS refilled with it. LVS passed 24 of 24, and
``gatesim`` 24 of 24. With 2.38 mW added to each SRAM (commit ceb0ddd) the full-load power read
69.27 mW, and the static drop check passed. ``--record`` wrote 20 figures to
``runs/signoff.csv`` without comparing them.
