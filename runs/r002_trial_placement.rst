r002: trial placement and global route on the designed floorplan
================================================================

The RTL of commit 72711aa was taken through synthesis, the pad ring, the floorplan with its four
macro rows, the power grid, placement, the stock clock tree and global route, with 8 threads and
``flow/sdc/func.sdc``. The die is 3,460 um and the core 2,740 um a side.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (mm²)
     - utilization
     - time
   * - synthesis
     - 42,352
     - 0.550
     -
     - 31 s
   * - floorplan (buffers removed, scan flops, ties)
     - 39,903
     - 0.573
     -
     - 32 s
   * - placement
     - 42,999
     - 0.601
     - 50.3%
     - 173 s
   * - global route, after repair and antenna diodes
     - 47,330
     - 0.701
     - 51.6%
     - 323 s

Placement meets setup at the slow corner with ideal clocks, scan flops, clock gates, 5% derate
and 0.3 ns of uncertainty. The worst path of the core clock is in the T2 product, from the t3
register of \|S1\| to the t4 register of n SQ - S1²::

    Startpoint: u_core.u_update.spread_magnitude3[1]$_DFFE_PP_
    Endpoint: u_core.u_update.variance4[27]$_DFFE_PP_
    Path Group: clk
                8.470   data arrival time
                9.326   data required time
                0.856   slack (MET)

.. list-table::
   :header-rows: 1

   * - group, slow corner
     - setup slack (ns)
     - hold slack (ns)
   * - clk
     - +0.856
     - -0.339
   * - in_clk
     - +2.928
     - +0.464
   * - out_clk
     - +0.470
     - +3.962
   * - spi_sck
     - +21.128
     - +0.448

Global route has no overflow on any layer, the alleys included. Use is 20.1% on Metal2, 15.8% on
Metal3, 9.8% on Metal4 and 4.0% on Metal5, with 3.91 m of wire. The congestion map is
``runs/r002_congestion.png`` (made by ``scripts/congestion_picture.tcl``).

The stock clock tree failed. It gave 4.1 to 4.4 ns of skew and up to 6.3 ns of insertion against
0.6 and 3.5 ns, and timing after it fell to -2.65 ns of setup (``out_data``) and -2.13 ns of hold.
The root gate of the pipeline (``sg13g2_slgcp_1``) drives a long wire at 1.2 ns of slew, and the
192-sink leaf trees along the bands are ten buffer levels deep. The next run builds the tree from
the floorplan, with strong buffers after each root gate and a trunk down the alleys.

The early sign-off (``signoff run signoff/newburgh.toml --early build/newburgh/place.odb``) gave
SIGNOFF PARTIAL with lock, constrained (26 items), sdc (34) and exceptions (3) passing. Its notes:
the 7,640 scan pins are undriven until the chains are stitched, ``rst_n`` is timed only by its
maximum delay, and the hold cut of ``flow/sdc/shift.sdc`` rests on the project's own proof.

Not run: detailed routing, scan stitching, extraction, IR drop, DRC and LVS.
