r007: repair round on the routed database
=========================================

A repair round on the detailed-routed database (``route.odb``) was written to take the misses of
the first sign-off (r006). It was run by hand in ``build/eco`` with openroad, on a copy of
``route.odb``. It is not part of the flow: the Makefile is as before, and ``make final`` still
starts from ``route.odb``. The scripts ``flow/scripts/eco_repair.tcl``, ``eco_hold_pins.tcl`` and
``eco_parasitics.tcl`` are kept, unused, for the next round.

How the round works
-------------------

Hold is judged first, in one openroad session per corner and mode, so that the forwarded
``out_clk`` is never timed with two corners loaded. ``flow/scripts/eco_hold_pins.tcl`` reads the
routed database, extracts it with the kit's rules and the sign-off cut resistances, scales the
capacitance by 1.12 (slow) or 0.88 (fast) and lists every register or macro pin with less than
0.03 ns of hold slack.

.. list-table::
   :header-rows: 1

   * - corner
     - constraints
     - pins listed
     - worst hold (ns)
   * - slow
     - ``flow.sdc`` (scan_en free)
     - 9
     - -0.242
   * - fast
     - ``flow.sdc``
     - 43
     - -0.135
   * - fast
     - ``shift.sdc``
     - 5
     - -0.067

``flow/scripts/eco_repair.tcl`` then works at the slow corner with the extracted parasitics. The
fillers are removed and global routing is opened incrementally. The edits are made in this
order:

1. ``clkbuf_0__37744_`` (32 loads) and ``clkbuf_0__37758_`` (16 loads) are split into copies of
   8 loads each, placed at the middle of their groups. A copy keeps the number of stages, so the
   arrivals below it move little.
2. Every leaf net with a register clock pin slower than 170 ps at the slow corner is split in two
   the same way. The first sign-off showed the slow slew to be about 1.17 times the typical one,
   against the limit of 150 ps at typical. This took the two ``bist_fail`` leaves and
   ``clkbuf_5_16__f__37741_``.
3. A ``sg13g2_buf_8`` is put at the core edge beside ``u_pad_scan_en`` and ``u_pad_test_mode``, so
   that the pads drive only a short wire.
4. ``repair_design`` and ``repair_timing -setup`` run with the extracted parasitics. Nets that
   change are estimated without wire (EST-0027).
5. Each listed hold pin gets a delay cell (``dlygate4sd3`` below -0.1 ns, else ``dlygate4sd2``),
   stepped down while setup at the pin is under 0.05 ns. ``repair_timing -hold`` at the slow
   corner takes what is left.

New and resized cells are legalised with every other cell locked. Global routing is then closed,
the design is routed again from its guides, antennas are repaired as in the route stage, the
fillers are put back and the database is written.

Every wire is destroyed before the detailed route. In a fresh session, the router reads some of
the stored paths at the SRAM pins (paths that begin with an extended point) as diagonal wires
and stops with DRT-1010. With only those 3,264 nets and the 291 changed nets unrouted, the
first pass left 293,000 violations, and the second pass took them only to 283,000. A full route
from the guides ended with 0 violations in 8 min 41 s, like the route stage.

Results
-------

Each corner was measured in a session of its own, with the parasitics extracted in that session
as above (before: the sign-off SPEF of r006, which gives the same figures). Insertion and skew are
from ``flow/scripts/clock_report.tcl``. Pad pins that face the board are left out of the
electrical counts.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, func slow (ns)
     - -0.652
     - -0.317
   * - setup TNS, func slow (ns), failing endpoints
     - -7.56, 27
     - -0.887, 3
   * - hold, func slow (ns)
     - -0.242
     - +0.001
   * - hold, func fast (ns), failing endpoints
     - -0.135, 43
     - -0.038, 18
   * - hold, shift slow (ns)
     - +0.057
     - +0.058
   * - hold, shift fast (ns), failing endpoints
     - -0.067, 5
     - +0.001, 0
   * - slew, capacitance and fanout pins over, slow
     - 167
     - 56
   * - ``u_pad_scan_en.u_cell/p2c`` slew, slow (ns)
     - 2.67
     - within 1.2
   * - insertion and skew, slow (ns)
     - 3.323, 0.663
     - 3.404, 0.744
   * - insertion and skew, fast (ns)
     - 1.571, 0.425
     - 1.552, 0.407
   * - hold, func typical (ns), failing endpoints
     - -0.166, 10
     - -0.002, 1
   * - register clock pins over 150 ps, typical
     - 16 (worst 432 ps)
     - 5 (worst 334 ps, ``u_core.u_band_north.bist_fail[3]``)

What failed
-----------

The round is not good enough to enter the flow:

- Setup still misses at 3 endpoints. Nets that repair changed were timed without wire, so the
  routed result is worse than the session's own +0.162 ns.
- Fast hold still misses at 18 endpoints. Only the pins listed before the repair got delay cells,
  and the fast corner was not judged again after it.
- Slow insertion and skew grew by 81 ps. The likely cause is the split of ``clkbuf_0__37744_``,
  whose clock gate (``sg13g2_slgcp_1``) now drives four ``buf_16`` inputs.
- Splitting the ``bist_fail`` leaves left 5 of their clock pins over 150 ps at typical. The
  resistance of the leaf wire dominates, not the load.
- Fanout is still over 8 at ``clkbuf_0__37776_`` and ``clkbuf_0_clock_free_tap10_register_clk``
  (16 each), which were not split, and at ``fanout16003`` (17), which repair made. The scan
  enable pins (``SCE``) still see 3.25 ns of slew.

The sign-off command was not run on the repaired database, and neither were DRC and LVS.
