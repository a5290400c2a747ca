r011: SRAM input hold and a cap on the balancing target
=======================================================

``make signoff NUM_CORES=8`` from a clean checkout of 463bb2d. Against run r010 the repair stage
changes in two places:

- Its second round puts a delay cell ahead of each SRAM input whose hold slack at either corner
  is under 0.15 ns on the first round's extracted timing, before the hold repair (164 cells).
- The leaf groups are balanced to the latest arrival, but no later than 3.2 ns: in r010 the
  repair stage had balanced every group to one late ``bist_fail`` branch at 3.348 ns.

Stages: synthesis 27 s, floorplan 27 s, global placement 104 s, placement 83 s, clock tree
197 s (the same tree as r010), global route 252 s, detailed route 699 s, repair stage 1,572 s,
final stage 188 s.

Repair stage
------------

The leaf groups were balanced to 3.200 ns on the routed arrivals (28 groups delayed in the first
round, against 56 in r010), then 136 branches and pins. The first round started at setup
+0.021 ns and hold -0.254 ns on its estimate and ended at +0.108 and +0.050 ns; it changed 284
cells. The second round started at setup +0.291 ns and hold -0.009 ns on the extracted result,
upsized 6 drivers, put 164 delay cells on SRAM inputs, and routed 400 nets again.

Sign-off
--------

``signoff run signoff/newburgh.toml -j 8`` ran every check to its end: ``SIGNOFF FAIL``, 24
checks passed. ``slack`` failed only on the stale pending row of r008, since every slack item
was met; ``routing``, ``drc``, ``clocks``, ``electrical`` and ``record`` were open on the
pending list.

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
     - 40.76 mW at full load (clock tree 10.89, registers 7.27, logic 4.96, macros 2.40, output pads
       15.25); drop 0.16% on VDD and 0.13% on VSS
   * - constrained, sdc, exceptions
     - pass
     -
   * - slack
     - met at every mode and corner; the check failed only on the stale pending row of r008
     - setup +0.291 ns (func slow), hold +0.052 ns (func fast), +0.115 ns typical, +0.219 ns slow
   * - electrical
     - fail
     - one pin: ``A_DOUT[5]`` of ``u_band_south.u_even_column1`` drives 66.8 fF against the
       SRAM's 64 fF, at slow
   * - clocks
     - fail
     - one pin: ``capture[0][95]`` of the south band, 210 ps at typical against 150
   * - routing
     - fail
     - ``top_layer``, the 47 port nets on their bond pads (a fault of the command, tried again on
       signoff 1.6d)
   * - lvs
     - pass
     - 24 of 24 items, 1,761 s
   * - drc
     - fail (3 of 5 items passed), 4,378 s
     - the same 5 ``AFil.a1`` and 1 ``AFil.b`` markers in the Activ fill bars as in r010, at the
       same places; the 829 ``Pad.fR`` markers at the bond pads noted and not counted; every
       other table clean

Own checks, with the parasitics of the sign-off run: ``make signoff`` ran them after the command
up to the clock-tree check, whose failure stopped it; ``make -k own-checks`` on the same build
ran them all, with the same results where both ran. ``make signoff`` now calls them with
``-k``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset, scan flush, quiet low output
     - pass (chains of 956, 955, 955 and 955 flops; 0.475 V)
   * - power ratios at typical
     - pass, full load 23.31 mW, idle 1.899 mW (8.1%), quarter rate 8.666 mW (37.2%)
   * - clock insertion
     - pass in every mode and corner: 3.118 ns slow in func and bist, 3.387 ns slow in shift
   * - clock skew
     - pass in func and bist at every corner (0.509 ns slow, 0.354 typical, 0.264 fast); fail in
       shift at slow, 0.778 ns (0.468 typical, 0.304 fast pass)
   * - floorplan on ``final.odb``
     - pass, utilization 51.6%, chains of 956, 955, 955 and 955 flops
   * - gated flops, TopMetal2 spacing, signal layers
     - pass (97.5%; no gap under 5 um; every signal wire on Metal1 to Metal5)

Open after this run
-------------------

- ``A_DOUT[5]`` of one SRAM drives 66.8 fF against its 64 fF. The second round upsizes drivers
  only, and an SRAM output has no size: a buffer beside the pin is the next change.
- One register clock pin of the south band at 210 ps at typical.
- Shift-mode skew at slow: the registers behind the ``in_clk`` and ``spi_sck`` muxes arrive up to
  3.387 ns, against 3.118 ns for the rest. The mux rounds of the balancing have no step-down.
- DRC: the 6 Activ fill markers, which b2e5c92 removes (checked with a KLayout script of the two
  rules on the r010 GDS refilled, not with the decks).
