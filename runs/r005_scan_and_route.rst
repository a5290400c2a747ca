r005: scan chains, clock trunk and routing from a clean build
=============================================================

Every stage was rebuilt with ``make route`` (8 threads) after ``flow/sdc/func.sdc`` changed. The
flow now stitches four scan chains after global placement (``flow/scripts/scan_stitch.tcl``),
builds the clock trunk of r003, and repairs timing against ``flow/sdc/flow.sdc``, which leaves
``scan_en`` free so that hold repair also covers the shift paths.

Scan
----

The 3,820 scan flops are ordered by root clock branch and then in 40 um strips across the core,
and cut into four chains of 955. A chain that passes to another branch goes through an
``sg13g2_dllrq_1`` lockup latch clocked by the launching flop, which happened four times. Every
synchronizer's first stage is followed by its second, so no chain ends on one. Chain ``k`` enters
on the ``in_data[k]`` pad and leaves through ``u_scan_out_mux_k`` in front of the ``out_data[k]``
pad. The order is written to ``build/newburgh/chains.txt``. ``scripts/check_floorplan.py`` traces
each chain from its pad and fails on the unstitched database of r002 (3,820 flops without scan
enable or scan input, no chain reaching its mux).

The first attempt left ``core_scan_en`` as one net of 3,878 pins, because the pad's Liberty sets
no fanout limit and the resizer does not touch it. Global route then took over 40 minutes, most
of it in the antenna checker::

    [INFO GRT-0015] Inserted 7 diodes.
    [INFO GRT-0012] Found 0 antenna violations.
    (check_antennas still running 10 minutes later)

The stitch script now buffers the scan enable itself, eight loads to an ``sg13g2_buf_4`` in three
levels, and global route took 272 s.

Results
-------

Timing is read with one corner loaded and placement parasitics, as in r003.

.. list-table::
   :header-rows: 1

   * - stage
     - insertion slow / fast (ns)
     - skew slow / fast (ns)
     - setup slow (ns)
     - hold slow / fast (ns)
     - overflow
   * - clock tree
     - 3.148 / 1.491
     - 0.447 / 0.308
     - +0.38
     - +0.06 / +0.05
     -
   * - global route
     - 3.141 / 1.491
     - 0.435 / 0.308
     - +0.50
     - +0.10 / +0.05
     - 0

Global route use is 20.1% on Metal2, 16.9% on Metal3, 10.4% on Metal4 and 4.9% on Metal5, with
4.25 m of wire. Antenna repair inserted 296 diodes and left no violation. Utilization after
placement is 50.4% and 51% after the tree.

The flow's own session, with both corners loaded, still reports -0.23 ns of setup and -2.60 ns of
hold on ``out_data``, which the single-corner reading does not show, and repairs hold buffers
there for it.

Detailed routing
----------------

Detailed routing converged to no violation in ten iterations. The first antenna check after it
found 26 violations, repair added 44 diodes, and the second round of routing left no router
violation and no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 3500486 um.
    [INFO ANT-0002] Found 0 net violations.

The stage took 742 s with 8 threads, filler cells included (``sg13g2_fill_1`` and ``_2`` only).
The 22 trunk nets carry their double-width rule and run 16.6 mm on Metal4 and Metal5 and 59 um
on Metal2 and Metal3 at their pins. The leaf clock nets did not stay on Metal4 and Metal5: of
265 mm of clock wire, 124 mm is on Metal2 and Metal3, so the Metal4 estimate of r003 reads the
leaf trees too fast. Extracted timing shows by how much.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 29
   * - floorplan
     - 34
   * - global placement and scan stitching
     - 131
   * - detailed placement
     - 107
   * - clock tree and repair
     - 115
   * - global route, repair and antennas
     - 272
   * - detailed route, antennas and filler
     - 742
