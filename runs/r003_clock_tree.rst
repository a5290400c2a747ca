r003: clock trunk from the floorplan
====================================

The placed database of r002 was taken through the clock tree stage again in a scratch folder, one
attempt at a time, with 8 threads. Insertion and skew are read by ``flow/scripts/clock_report.tcl``
at every register and macro clock pin that ``clk`` reaches, with one corner loaded, and not by
``report_clock_skew``, which also counts the clock gates' enable checks. On this tree it printed
4.10 ns of setup skew between ``u_core.u_gate_bank0.u_cell/CLK`` at 0.17 ns and a register at
3.99 ns, where the registers spread by 0.58 ns.

Cause
-----

The stock tree treats every root gate output as a net of its own. ``u_core.pipeline_clk`` was
driven by an ``sg13g2_slgcp_1`` under the ``clk`` pad and reached leaf gates in all three bands,
so the builder laid an H-tree with a buffer every 100 um over about 3 mm. The leaf gates were
placed beside their enable logic rather than their registers. The worst case was the gate of
``u_core.u_band_south.write_data_hold`` in the centre band at (1669, 2003), whose 183 registers
stand in the south band, so its own tree ran 11 buffers deep::

    0.298   12.149 ^ _76244_/GCLK (sg13g2_slgcp_1)
    0.146   12.295 ^ clkbuf_0__37786_/X (sg13g2_buf_16)
    ...
    0.151   13.491 ^ clkbuf_5_27_0__37786_/X (sg13g2_buf_16)

The platform also estimates every clock wire at 2.49 ohm/um, which is Metal2, while Metal4 has
0.63 ohm/um and carries 10% of its tracks.

Fix
---

``flow/scripts/clock_trunk.tcl`` runs before the tree builder. It places an ``sg13g2_buf_16``
under each root gate and under the pad for the ungated branch, drops a repeater in the west alley
at the centre of each band down to the lowest band that the branch serves, and gives each band and
macro column a tap buffer of its own for registers, for macro clock pins and for clock gates. It
moves each leaf gate to the centre of its registers, gives the trunk nets a double-width rule, and
hands only the tap, leaf gate and clock mux nets to ``clock_tree_synthesis``. All clock nets are
then routed on Metal4 and Metal5 (``set_routing_layers -clock``) and estimated on Metal4.
``flow/scripts/clock_balance.tcl`` then delays each leaf net that arrives early, in eight rounds of
measurement, with a delay cell in front of its gate where it has one, and sets the macro clock pins
0.3 ns ahead of the registers.

Results
-------

.. list-table::
   :header-rows: 1

   * - attempt
     - insertion, slow (ns)
     - skew, slow (ns)
     - note
   * - stock tree (r002)
     - 6.3
     - 4.1 to 4.4
     - report_clock_skew
   * - trunk, leaf trees, balancing
     - 4.11
     - 0.58
     - latest leaf nets 3.95 ns before balancing
   * - leaf gates at their registers, buffers every 300 um
     - 3.64
     - 0.49
     - 3.39 ns before balancing
   * - clock on Metal4 and Metal5
     - 3.16
     - 0.45
     - fast corner 1.49 ns and 0.31 ns

With the last tree, timing after repair read +0.59 ns of setup and +0.07 ns of hold at the slow
corner alone, and +0.05 ns of hold and +0.28 ns of ``out_data`` hold at the fast corner alone,
with placement parasitics. In the flow's session with both corners loaded the same database reads
-0.33 ns of setup and -2.65 ns of hold on ``out_data``, because the forwarded clock mixes the
corners. The flow therefore repairs 270 to 530 hold buffers on ``out_*`` that the single-corner
reading does not need.

Not checked in this run: the tree after routing and extraction, the ``bist`` and ``shift`` modes,
and the clock slew at typical.
