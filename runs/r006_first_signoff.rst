r006: first full sign-off on the routed GDS
===========================================

The database of r005 was finished with the platform's metal fill on Metal1 to TopMetal2 (562,431
shapes, 22 s), extraction and the stock reports (373 s for the stage), and the GDS was merged
with the kit's seal ring in its top cell. ``signoff run signoff/newburgh.toml -j 8`` was then
started on ``build/newburgh/final.odb`` and ``final.gds``.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, design, size, structure, equiv, bench, crossings, coverage, mutants
     - pass
     -
   * - antenna, placement, macros, grid, power, parasitics, corners
     - pass
     -
   * - constrained, exceptions, sdc
     - pass
     -
   * - ir
     - pass
     - sources at the straps nearest the twelve core supply pads
   * - gatesim
     - fail
     - ``test=resets``: ``out_data 000001 between records`` at 347,930 ns
   * - slack
     - fail
     - setup -0.652 ns (func, bist, slow, 27 endpoints), hold -0.242 ns slow, -0.135 ns fast (func),
       -0.067 ns fast (bist, shift, 5 endpoints)
   * - electrical
     - fail
     - slew 2.67 ns at ``u_pad_scan_en.u_cell/p2c`` (1.2), 33 capacitance and 4 fanout pins over
   * - clocks
     - fail
     - clock pin slew 432 ps at typical (150) on 16 pins of ``u_core.u_band_south.bist_fail``
   * - routing
     - fail
     - 47 port nets on TopMetal2, the bond pad connections
   * - drc, lvs, rtl
     - running at the time of writing
     -

Insertion and skew of ``clk`` with the extracted parasitics, read by
``flow/scripts/clock_report.tcl`` over all 3,623 register and macro clock pins, are 3.323 ns and
0.663 ns at the slow corner and 1.571 ns and 0.425 ns at the fast corner. The macro clock pins
lead by about 0.3 ns by design, so the registers alone spread by less.

Causes
------

The worst setup path crosses from the north band to the centre band through one
``sg13g2_o21ai_1`` that drives 218 fF of routed wire at 3.2 ns of slew::

    2.5329    7.3064 ^ _55590_/Y (sg13g2_o21ai_1)
    0.9336    8.2400 ^ place12639/X (sg13g2_buf_2)
   -0.652   slack (VIOLATED)

Global-route repair saw this net shorter than the router made it. A repair round on the routed
database with its own parasitics, then an incremental route, is the next step. The same round
should take the hold misses at the macro ``A_DIN`` pins, from ``write_data_hold`` registers.

The scan enable pad drives the eight top buffers of the scan enable tree, spread over the die. The
top level needs a buffer beside the pad. The 16 slow clock pins hang on a short leaf net that the
balancing step fed from a delay cell without a buffer behind it.

Own checks
----------

``make own-checks`` was run on the same database, with the parasitics that the sign-off run
extracted.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (RTL and ``synth.v``)
     - pass, no X or Z on 88 watched bits after reset
   * - scan flush
     - pass, four chains of 955 flops, no macro enable rose
   * - power ratios at typical
     - pass, full load 22.78 mW, idle 2.03 mW (8.9%), quarter rate 8.42 mW (36.9%)
   * - clock insertion
     - pass, at most 3.21 ns slow (3.37 ns with the late derate)
   * - clock skew
     - fail, 0.647 ns slow in func and bist, 1.210 ns slow in shift
   * - gated flops
     - pass, 97.5%
   * - TopMetal2 spacing
     - pass, no gap under 5 um in 184 pairs
   * - signal layers
     - pass, every signal wire and via on Metal1 to Metal5

The sign-off process was stopped after rtl, while drc and lvs were still running, together with
the session that had started it. The deck checks were started again on the same GDS with
``signoff run signoff/newburgh.toml --only drc,lvs,goals,faults,rebuilt,levels,frozen,record``.
The gate-level run ``test=resets`` failed on a race in the bench, which changed ``test_mode`` on the
edge at which it samples the port. The bench now changes it 1 ns later, and ``--only
bench,gatesim`` passes all 22 items on the same netlists.
