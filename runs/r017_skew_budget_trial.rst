r017: clock tree to the skew budget, trial
==========================================

Run r016 missed the skew limit by 0.068 ns at the slow corner. The south band's odd-column SRAMs
were the earliest sinks (2.558 ns), because the tree step aimed every SRAM clock pin 0.3 ns ahead
of the latest register, and a group of south capture registers was the latest (3.226 ns), behind
a leaf net that also carried the long wire to the slew-split register in the alley.

This trial changed the tree and the repair stage as follows:

- The SRAM clock pins are aimed 0.1 ns ahead of the latest register (``CLOCK_MACRO_LEAD``). The
  SRAM read paths had at least 1.0 ns of setup slack in r016, so the lead only buys hold at the
  SRAM inputs.
- Both repair rounds put a delay cell beside each SRAM input pin whose hold slack is under
  0.15 ns.
- After the padding rounds, a delay cell whose pins all arrive past the target is stepped down,
  or a ``sg13g2_buf_2`` taken out, while that brings its pins closer to the target.
- A slew-split register takes the nearest leaf of the same parent.
- The hold lists of shift (fast) and capture (fast and slow) are merged, and eco3's SRAM clock
  delay is gone.

The trial was made in a clone whose build folder held r016's stages up to placement, whose
inputs are unchanged. The tree step and both routes ran at 589d24e. The first repair round
stopped on a variable that the Makefile did not pass (fixed in 7bc6b90), and the repair stage
and the rest were then built again with that fix. ``signoff run --only timing,crossings`` and the
clock tree check ran on the result.

Tree step
---------

On the placement estimate at the slow corner::

    r016  clk sinks 3624: insertion 3.227 ns at u_core.u_band_south.bist_fail[4], earliest 2.687 ns at u_core.u_band_south.u_odd_column2.u_macro/A_BIST_CLK, skew 0.540 ns
    r017  late branches forward: 1 steps shorter
    r017  clk sinks 3624: insertion 3.142 ns at u_core.u_update.variance_part5[2][7], earliest 2.841 ns at u_core.u_update.pool4[9], skew 0.301 ns

The step that was taken out is a ``sg13g2_buf_2`` which drove a long wire into a fanout buffer
ahead of two ``bist_fail`` registers (0.27 ns).

Repair stage
------------

With the SRAMs 0.2 ns later, hold at their inputs read -0.363 ns on the routed tree before the
first round. The rounds added these delay cells beside the SRAM pins:

.. list-table::
   :header-rows: 1

   * - round
     - cells
     - area
   * - first
     - 488 ``sg13g2_dlygate4sd1_1``, 131 ``sg13g2_dlygate4sd2_1``
     - 8,985 um²
   * - second
     - 77 ``sg13g2_dlygate4sd1_1``
     - 1,118 um²
   * - r016, for comparison
     - 129
     - 1,873 um²

The routed balancing hit its target cap (3.2 ns), since one ``bist_fail`` group arrived at
3.304 ns once routed. No test-mode hold pin was under 0.05 ns, in shift or in capture, in either
round. The last round (``eco3``) found nothing to mend.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r016
     - r017
   * - setup, slow
     - +0.282 ns
     - +0.409 ns
   * - hold, fast
     - +0.040 ns
     - +0.049 ns
   * - capture mode, setup slow / hold fast
     - +3.486 / +0.050 ns (timed afterwards on r016's database)
     - +2.950 / +0.051 ns
   * - clock skew, slow, func and bist
     - 0.668 ns
     - 0.474 ns
   * - clock skew, slow, shift and capture
     - 0.668 ns
     - 0.479 ns
   * - clock skew, typical / fast, shift
     - 0.453 / 0.330 ns
     - 0.355 / 0.257 ns
   * - insertion, slow (with the late derate)
     - 3.226 ns (3.387 ns)
     - 3.300 ns (3.465 ns)
   * - SRAM clock pins, slow
     - 2.558 to 2.818 ns
     - 2.825 to 2.972 ns
   * - clock delay cells, slow
     - 519, 101.2 ns in all
     - 531, 104.7 ns in all

``signoff run --only timing,crossings`` passed every item (slack 78 of 78, electrical, clocks,
constrained, exceptions, sdc, corners, parasitics and crossings).

The latest sink is now the slew-split register in the alley, ``capture[0][95]``, at 3.300 ns,
0.12 ns after the next register. Its leaf and its sibling leaves lie 370 um away, so its buffer
still takes a long wire, and the buffer adds a stage. The earliest are an SRAM of the south band
(2.825 ns) and the ``in_clk`` branch in test mode (2.820 ns). In test mode the ``spi_sck``
branch arrives at 3.297 ns, because the second round's shift trim steps down the longest delay
cell ahead of either mux and stopped on the ``in_clk`` one, which made the skew worse.

Not done
--------

The tree is still balanced by padding, with about as many delay cells as in r016, and the trunk,
the leaf grouping and the south band's path were not changed. The insertion rose by 0.074 ns
with the alley register. The power and the own checks other than the clock tree were not run on
this trial.
