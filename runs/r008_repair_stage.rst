r008: 16 mA pads, clock repair and the repair stage
===================================================

The RTL of commit 8b8f1e8 takes the 16 mA output cell on every output and reads its tables
from flat constants. The flow of commit a30c194 changes the clock tree and timing repair where
run r006 failed, adds a repair stage (``eco``) between detailed routing and the final stage, and
fills the GDS for the density rules. Four builds at 8 threads followed:

- a first build to detailed routing, without the repair stage and the fill,
- ``make signoff`` from a clean checkout of a30c194, which stopped when the fill script could
  not name its output format; sign-off was then run on its final database without the decks,
- ``make signoff`` from a clean checkout of 81bb596 (spread repair that groups loads along their
  longer spread), with the fill fix of 21d9c2e pulled in before its final stage: the full
  sign-off of this record,
- a test of the next repair-stage settings (commit of this record) on the routed database of
  the a30c194 build, at 4 threads, with sign-off of its timing and layout groups.

Changes
-------

- The record ports are left out of repair after global routing. With the slow and fast corners
  loaded together, the forwarded ``out_clk`` showed them 2.6 ns short of hold, and hold repair
  stalled on them (``RSZ-0064``, 26 buffers for 52 endpoints). Sign-off times them one corner at
  a time, with 1.20 ns of hold slack at slow in run r006.
- Repair keeps 0.2 ns of setup margin and 30% of slew and capacitance margin, and every net is
  held to a fanout of 8 (``set_max_fanout`` in ``func.sdc``).
- A ``sg13g2_buf_8`` at the core edge takes the load of the ``scan_en`` and ``test_mode``
  pads.
- ``clock_fanout.tcl`` adds a stage of buffers under any clock driver with more than 8 loads
  (four had 16 or 32), or whose register or macro clock pins spread over 800 um. One leaf net
  of six ``bist_fail`` flops ran 2.5 mm across the north band, with 0.66 ns of clock-pin slew.
- The balancing step delays a driver's input rather than its output, so that each leaf keeps
  its strong driver, and delays the clk input of the ``in_clk`` and ``spi_sck`` root muxes so
  that shift mode arrives with the core.
- The repair stage extracts the routed database, balances the leaf trees again on the routed
  arrivals, lists the shift-mode hold misses at the fast corner, repairs slew, capacitance,
  setup and hold at both corners, and routes the whole design again.
- ``flow/scripts/fill.py`` fills Activ, GatPoly and Metal1 to Metal4 inside the seal ring.

Clock arrivals after routing
----------------------------

The balancing step times the tree with placement parasitics. On the routed database of run
r006, the register arrivals differed from the estimate by -0.23 to +0.37 ns (mean +0.04,
standard deviation 0.09 ns, slow corner). An estimate from a fresh global route was little
better (-0.23 to +0.30 ns, standard deviation 0.08 ns). The worst leaf ran from the centre band
to the south band, where its net had 0.456 pF against 0.252 pF estimated, since the clock wires
on Metal4 and Metal5 detour around the macros. The repair stage therefore measures each leaf
group's routed arrival once, keeps its difference from the estimate, and balances on the
estimate plus that difference.

Results
-------

Before the repair stage, on the routed database of the first build:

.. list-table::
   :header-rows: 1

   * - figure
     - run r006 (sign-off)
     - r008 routed, before repair
   * - setup, func slow (ns), failing endpoints
     - -0.652, 27
     - -0.047, 8
   * - hold, func slow / fast / typical (ns)
     - -0.242 / -0.135 / -0.166
     - -0.161 / -0.109 / -0.112
   * - hold, shift slow / fast (ns)
     - +0.057 / -0.067
     - +0.158 / +0.036
   * - insertion and skew over clk sinks, slow (ns)
     - 3.323, 0.663
     - 3.071, 0.674
   * - register clock pins over 150 ps at typical
     - 16
     - 9 (the ``bist_fail`` leaves)

Full sign-off of the release build
----------------------------------

``make signoff`` rebuilt every stage from a clean checkout of 81bb596 (synthesis 29 s, floorplan
33 s, global placement 156 s, placement 93 s, clock tree 134 s, global route 270 s, detailed
route 587 s, repair stage 1,253 s, final stage 292 s), with the fill fix of 21d9c2e pulled in
before the final stage, and then ran ``signoff run signoff/newburgh.toml -j 8`` and the own
checks. The repair stage balanced the leaf trees on the routed arrivals (latest register arrival
3.273 ns at slow), repaired 22 slew, 5 fanout and 20 capacitance violations, and inserted 155
hold buffers. The whole design was then routed again with no violation, and antenna repair ended
clean after its second round.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, design, size, structure, bench, equiv, coverage, crossings, gatesim, mutants, rtl
     - pass
     - gatesim 22 of 22, mutants with the survivors 14, 90 and 106 listed by the command
   * - antenna, placement, macros, grid, parasitics, power, ir, corners
     - pass
     - power 40.53 mW at full load (cells 22.88, macros 2.40, output pads 15.25); drop 0.16% on
       VDD and 0.13% on VSS
   * - constrained, sdc, exceptions
     - pass
     -
   * - slack
     - fail
     - hold -0.093 ns at slow in func, ``write_data_hold[16]`` to ``A_DIN[16]`` of
       ``u_band_north.u_odd_column0``, 1 endpoint; worst setup +0.606 ns (slow), worst hold
       elsewhere +0.006 ns (func fast)
   * - electrical
     - fail
     - slew at 38 pins at slow, worst 4.05 ns at ``u_scan_enable_buffer_3_7/A`` (2.507), the top
       of the scan enable tree; 5 pins over 300 fF (worst 337 fF); ``A_DIN[21]`` slew 0.499 ns at
       typical (0.476)
   * - clocks
     - fail
     - clock-pin slew 285 ps at typical (150) on 3 ``bist_fail`` flops of the south band
   * - routing
     - fail
     - ``top_layer``: the 47 port nets, whose pins are bond pads on TopMetal2 (a fault of the
       command, listed as such)
   * - lvs
     - pass
     - 24 of 24 items (a stale pending row made the check report a failure)
   * - drc
     - fail, from the deck's reports; the command had given no verdict yet
     - 829 items of the recommended rule ``Pad.fR`` at the bond pads; 585 filler width and space
       items (``M2Fil.a1`` 447, ``M2Fil.b`` 102, ``M3Fil.b`` 20, ``M4Fil.b`` 8, ``M4Fil.a1`` 6,
       ``M3Fil.a1`` 2); density, front-end and well tables clean. Two tables of the extra rules
       were still running 95 minutes after the deck started, when this record was written.

The own checks were run on the same build with ``make own-checks`` while the decks were still
running, with the parasitics of the sign-off run, and the layout checks again with ``make -k``
after the floorplan check had stopped the first call.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (RTL with the real package, and ``synth.v``)
     - pass, no X or Z on 88 watched bits after reset
   * - scan flush
     - pass, chains of 956, 955, 955 and 955 flops, no macro enable rose
   * - power ratios at typical
     - pass, full load 23.07 mW, idle 2.07 mW (9.0%), quarter rate 8.70 mW (37.7%)
   * - quiet low output (ngspice, fast corner)
     - pass, 0.475 V against 0.8 V
   * - floorplan on ``final.odb``
     - fail in this run: the scan-chain trace stopped at the repair stage's delay cells (175, 66,
       1 and 289 flops). With the trace fixed (853d137) it passes on the same database:
       utilization 51.5% (3.86 of 7.50 mm²), chains of 956, 955, 955 and 955 flops
   * - clock insertion
     - pass in func and bist (3.187 ns slow, 3.346 ns with the late derate); fail in shift,
       3.529 ns slow at the SPI shift register behind the delayed ``spi_sck`` mux
   * - clock skew
     - fail, 0.929 ns slow in func and bist (earliest the south ``bist_fail`` leaf at 2.257 ns),
       0.653 ns typical, 0.486 ns fast; 1.272 ns slow in shift
   * - gated flops, TopMetal2 spacing, signal layers
     - pass (97.5%; no gap under 5 um in 184 pairs; every signal wire on Metal1 to Metal5)

The ``Pad.fR`` items are 4 um strips where the metal of a bond pad (``bondpad_70x70``, placed
against the kit's pad cell) leaves the pad opening for less than the recommended 7 um. The
filler items came from ``fill.py``: narrow necks where a piece wrapped around drawn metal, and
pieces 0.01 um apart where a tall piece was cut into rows. Commit 980cb53 cuts every piece into
rectangles and shrinks each on its own. On the sealed GDS of this build refilled with it, a
KLayout run of the kit's filler width, space and TRANS rules found none of the 585 (it found all
585 on the GDS of this run), and Metal2 global density rose from 35.4% to 37.8%. The sign-off
decks were not run on the refilled GDS.

The build of a30c194 (before the spread repair changed) gave, on its final database and with the
same command limited to the timing and layout groups, worst setup +0.506 ns and worst hold
+0.032 ns in every mode and corner, so ``slack`` passed there. It failed ``antenna`` on one net
(ratio 274 against 200 after three rounds of repair), and ``clocks`` on the same three
``bist_fail`` pins (316 ps). Its ``electrical`` misses were the same scan enable net and three
capacitance pins, among them ``A_DOUT[53]`` of one macro at 81 fF against the SRAM's 64 fF.

Causes
------

- The repair stage routes the whole design again after it has balanced the clock and repaired
  hold, so the clock wires move too, and a hold repair with 0.05 ns of margin can end a few
  tens of picoseconds short. The one miss is a macro data pin, whose hold time at slow is
  0.93 ns.
- The top level of the scan enable tree is one ``sg13g2_buf_8`` at the pad driving eight
  buffers across the die, about 6 mm of wire. Repair after global routing and in the repair
  stage does not take the net up; the cause was not found.
- The three ``bist_fail`` pins hang on ``max_length15761``, a repeater that the tree builder put
  on a long leaf wire. The spread repair only looks at nets driven by the trunk, the tree's
  ``clkbuf_*`` buffers and clock gates, and measures the spread of the loads without the driver,
  which stands 420 um away here. A version that takes both into account split this net into two
  groups on the final database, but has not been run through the flow.

A test of two more repair-stage settings on the routed database of the a30c194 build, repeaters
on every wire over 1 mm (``repair_design -max_wire_length 1000``) and antenna repair with a 20%
ratio margin for up to five rounds, made things worse: 345 repeaters went in with estimated
parasitics, and after the reroute setup missed by 0.477 ns at 22 endpoints and macro ``A_DIN``
pins saw up to 2.36 ns of slew. Antenna passed. Neither setting was kept.

Next
----

- Keep the clock wires through the repair stage's reroute, or balance and repair hold again
  after it, on a second extraction.
- Buffer the top of the scan enable tree as a trunk, with repeaters along its wires.
- Take the tree builder's repeaters and the driver's place into the spread repair.
- Repair capacitance and slew in the repair stage with wider margins (the reroute lengthens some
  nets).
