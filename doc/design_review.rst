Design review
=============

The plan was reviewed against the requirements before design work began, and
again later, by working concrete cases through it. Each row below is a fault
that was shown with a failing case, the change made for it, and the test or
run that covers it. Bench runs are named by their plusargs (``+test=NAME``)
and run through ``signoff run signoff/newburgh.toml --only bench``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A jump on the first difference of a segment was folded into the
       pool. A 64-read ramp at 10 DN a read with a 1,000 DN hit at read 1
       flags the jump at read 2 with n = 1 and folded {y0, y1}, which gave
       26.1 DN a read.
     - high
     - A jump flagged at n = 1 discards the two-read segment and still
       counts the jump.
     - ``+test=jumps``: hits on read 1, read 2, reads k and k + 1, a
       three-read ramp, each against the model
   * - 2
     - The noise threshold left out the noise of the segment mean, so with
       RN set for 4σ the n = 1 test cut at 2.31σ and fired on 2.1% of clean
       segments.
     - high
     - T1 = RN (n² + n + 1) + SN (n + 1) max(S1, 0), and the
       segment-variance threshold is normalized by c(n) = (n + 1)/(n - 1).
     - ``tests/test_noise_model.py`` (threshold against the variance of e);
       ``+test=noise`` (false-jump count of clean noisy ramps)
   * - 3
     - Any wait at issue left a permanent FIFO backlog, because issue and
       input rates are equal. Three short frames overflow the FIFO, and a
       pipeline reset with the input running adds six entries.
     - high
     - A sample whose pixel is in flight is dropped and counted as a frame
       error. During a pipeline reset the FIFO output is read and dropped.
     - ``+test=frames`` (short frames then a full-rate stream, ``LOST``
       stays 0); ``+test=resets`` (pipeline reset in mid-stream)
   * - 4
     - A bank clock gate open only in access cycles gave the capture and
       write registers no edge, gave the macros no edge around an
       ``A_BIST_EN`` change, and let random enables operate the macros in
       scan shift.
     - high
     - Capture and write registers are on their own leaf gates. A bank's
       macro gate opens at t1 and t8, on every BIST cycle, and for one idle
       edge on each side of an ``A_BIST_EN`` change. Macro enables are held
       low in test mode.
     - assertions in ``rfp_sram`` and ``rfp_bank_band``, checked in every
       bench run; ``+test=bist``; ``scripts/scan_flush.py`` (no macro enable
       rises during the shift)
   * - 5
     - A soft input reset that cleared only the write pointer of the Gray
       FIFO let the read side see twelve entries and shifted the pixel tags
       for the rest of the frame.
     - medium
     - The FIFO is reset as one unit, each side through its own reset
       synchronizer, with issue held off, for at least three ``in_clk``
       plus three ``clk`` periods.
     - ``+test=resets``: the input reset in each phase of a transfer and in
       mid-traffic, with a sample in the first cycle after it
   * - 6
     - ``pool_num``/``pool_den`` was the mean of the segments' slopes
       weighted by their differences, not a pooled fit. Segments {0, 14}
       and {100, 110, 120, 130, 140} gave 10.8 against 10.19.
     - medium
     - Changed by the second review (case S1): the pool now sums Q/N and
       D(m) = m(m² - 1)/6, which is the pooled least-squares fit with an
       offset per segment, and fits the 48-bit record.
     - ``tests/test_noise_model.py`` (the pooled fit gives 214/21);
       ``+test=jumps`` (the two segments in the other order, because the
       fix of finding 1 discards a two-read first segment: the record gives
       243/21 in units of N/8, that is 10.125 from the 3 fraction bits of
       the pool)
   * - 7
     - Two fold products were formed for every sample where one multiply
       suffices.
     - medium
     - One time-shared multiplier, used at t5 for the stored segment and at
       t6 for the open segment of a last read.
     - synthesis report of the segment close; ``+test=jumps`` last-read
       cases with and without a jump
   * - 8
     - The alleys of rows B1 and B2 could not carry two banks' buses and a
       full-width BIST broadcast (about 956 nets against 1,000 to 1,140
       tracks).
     - high
     - The 2:1 bank select sits inside each outer band, so one read and one
       write bus cross each row, and BIST data are expanded inside the
       bands. About 440 nets a row.
     - global route of the first placed design (run r002: no overflow),
       congestion map ``runs/r002_congestion.png``
   * - 9
     - Output hold failed at the fast corner by about 0.38 ns, because the
       pad's rise arc (``out_clk``) is slower than its fall arc.
     - medium
     - Every ``out_*`` data path carries about 0.5 ns (fast) to 1.1 ns
       (slow) of added delay, paid from the setup slack.
     - ``output_hold`` at the fast corner; run r003 read +0.28 ns with
       placement parasitics, and the sign-off of run r008 reads +0.158 ns
       with extracted parasitics and the 16 mA cells
   * - 10
     - The unit estimates added up to 27,100 cells, and the 52% core was
       too short for the bands first planned.
     - medium
     - Bands are sized from what the core leaves after 1,346 um of macros.
       ``MAX_READS`` is set at the first synthesis.
     - cell count of the first synthesis and the outline (run r001, r002)
   * - 11
     - Smaller figures were off: the slack left on the SRAM read path, the
       re-read distance, the scan pad count, the SPI output edge and the
       clock insertion estimate.
     - low
     - Corrected. ``spi_miso`` is launched on the rising edge. The trunk
       runs on Metal4 and Metal5.
     - insertion read at the first clock tree, ``scripts/check_clock_tree.py``
       (run r003: 3.16 ns at the slow corner)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The weighted mean of segment slopes makes the slope of a 64-read
       ramp with one jump at read 60 about three times noisier than the
       required pooled fit (0.00052σ² against 0.0000556σ²).
     - high
     - The pool sums Q·R(N) and D(m), the pooled fit with a separate
       offset per segment. The jump count saturates at 31, which is the
       most that a 64-read ramp can flag.
     - ``+test=jumps``; ``tests/test_noise_model.py``
   * - S2
     - After a reset of one domain, samples updated the wrong pixels or
       joined the previous ramp's state, and nothing in the records showed
       it.
     - high
     - After any reset, a BIST run, a lost sample or a frame error, samples
       are dropped until the next ``in_ramp``, and the interrupted ramp
       sends no more records. Beat assembly realigns at every frame start.
     - ``+test=resets``; ``+test=frames``; ``+test=bist``
   * - S3
     - 27 fast outputs on the east side shared one I/O supply pair, so the
       I/O ground could move by more than 1 V when all data bits fall.
     - medium
     - Every output now uses the 16 mA cell. With the 30 mA cells a line
       held low reached 0.83 V at its receiver at the fast corner, and moving
       all three I/O supply pairs among the east outputs changed that by less
       than 0.1 V. The 16 mA cell gives 0.475 V for 0.13 ns of delay at the
       slow corner.
     - run r004, ``scripts/sso/run_sso.py`` (ngspice with the kit's output
       cells), which ``make sso-quiet-low`` runs from ``make signoff``
   * - S4
     - No rule said when a changed setting takes effect in a continuous
       stream, so a change of ``READS`` mid-ramp lost 2,096 records.
     - high
     - Settings take effect through ``COMMIT`` at the next accepted
       ``in_ramp`` sample. Samples already in the pipeline keep the old set.
     - ``+test=registers``

Release 1.2 change
------------------

The change plan of release 1.2 (``doc/specification.rst`` at commit c7ab8b6, Release 1.2 change,
with the new rows of ``doc/interface.rst``) was reviewed in the same way, by working cases through normal
operation, scan shift and capture, BIST, each reset, the commit and the budgets. Rows R1 to R5
are that review's findings, and rows R6 to R9 are faults of the plan's first outline. The bench
runs below are those of ``signoff run signoff/newburgh_eco.toml --only bench`` on the patched
copy, and the make targets named below run at commit c7ab8b6.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The plan said that synthesis gates every register group with an enable. ``OPTIONS``
       loads only on a write to 0x0E, so it would get a leaf clock gate of its own, which the
       cone copy neither compares nor creates. Hung on the ungated clock without its hold mux,
       the bit would follow bit 0 of every later write.
     - high
     - Leaf clock gates are inferred only for groups of four or more flops
       (``CLOCK_GATE_MIN_FLOPS``), so the one-flop group gets a hold mux, which is part of its
       copied cone. The cone step stops with an error on any new leaf clock gate.
     - ``+test=registers`` (``OPTIONS`` reads back after writes to ``REVISION``);
       ``+test=jumps,calibration``; the ECO run's cone report (no new clock gate)
   * - R2
     - What the soft resets do to the working ``JUMP_OFF`` and to a waiting commit was not
       stated, so a calibration ramp after a ``PIPELINE_RESET`` could run with the jump test on
       while ``OPTIONS`` reads 1.
     - medium
     - The working set and a waiting commit are cleared by the chip reset only, as in release
       1.1, and the documents say so.
     - ``+test=resets,calibration_resets`` (each soft reset mid-ramp, a commit waiting over a
       reset, the first access after each reset); it fails on four broken copies of the RTL
   * - R3
     - The spare flops, with their clocks tied, would count as ungated flops in the clock gating
       target.
     - low
     - ``scripts/check_clock_gating.py`` leaves out ``spare_*`` flops and reports how many.
     - ``tests/test_layout_checks.py`` (``gating_spare.v``); ``make own-checks-eco``
   * - R4
     - "Each record holds one segment" is false where read 0 or read 1 saturates, which leaves
       no segment.
     - low
     - The interface says "at most one segment, none when read 0 or read 1 saturates".
     - ``+test=jumps,calibration`` (third pass, six saturating pixels, one on read 0)
   * - R5
     - A setting written in the cycle of the ramp start that takes a waiting commit had no
       stated outcome.
     - low
     - The working set takes the value from before the write, and the new value waits for the
       next commit, as for the other settings. The row is in Requests that meet.
     - ``+test=registers,setting_at_commit`` of release 1.3's bench (``eco/tb_1_3.patch``),
       which moves the write of ``RN`` in one-cycle steps from three cycles before to three
       after the cycle that takes the commit. It passes on release 1.2's RTL and on release
       1.3's, and the probe run of the extra bench confirms that offset 0 is that cycle.
   * - R6
     - Spare flops with their clocks tied would fail the own clock tree check, which expects a
       clock at every register clock pin, and spare scan flops with a tied scan enable would
       fail the scan flush's count and its scan-enable trace.
     - high
     - Spares use the plain reset flop ``sg13g2_dfrbp_1``, all spares are named ``spare_*``,
       and both checks leave them out, report how many, and fail on a spare whose output drives
       a net.
     - ``tests/test_layout_checks.py`` (``clock_spares.v``), ``tests/test_sim_checks.py``
       (``scan_flush_spare_driving.v``); ``make own-checks-eco``
   * - R7
     - The revision's second tie has no load, so synthesis and the sweep of dead gates would
       remove it, and a cone copy by changed function would keep release 1.1's read mux for the
       13 bits that read 0 in both releases.
     - high
     - The ties are kept cells of the ``rfp_revision`` wrapper. A named step places the 16
       pairs side by side, fixed and ``dont_touch``, and the sweep skips them. The cones are
       compared with the ties as named inputs, so all 16 read bits of 0x0F change and are
       copied.
     - ``scripts/check_revision_ties.py`` on the ECO's DEF (``make own-checks-eco``) and its
       bad cases in ``tests/cases``
   * - R8
     - Editing ``rtl/`` and rebuilding the start from an old commit would make ``make final``
       build another chip from scratch, point the own checks at it, and fail in a checkout
       without that commit.
     - high
     - ``rtl/``, ``tb/`` and release 1.1's stages stay as they are. The change is in
       ``eco/rtl.patch`` and ``eco/tb.patch``, applied to a copy, and the own checks of release
       1.2 read the ECO's database.
     - ``make signoff`` (release 1.1's configuration against its ``record``, the ECO's
       ``frozen`` check)
   * - R9
     - Incremental detailed routing moves neighbouring wires and clock trunks, which release 1.1
       balanced on its routed arrivals to 0.474 ns, while the ``frozen`` clock_tree item covers
       cells, places and sinks only.
     - medium
     - The own clock tree check runs on the ECO's database, and
       ``scripts/report_clock_routes.py`` lists every clock net whose pins or wires differ from
       release 1.1's. The other nets were not held and the leaves were not balanced again.
     - ``make own-checks-eco``, ``make eco-clock-routes``

Release 1.3 change
------------------

Rows R10 to R14 are the faults that the review of the change plan of release 1.3
(``doc/specification.rst`` at commit c7ab8b6, Release 1.3 change, with the counter rules of
``doc/interface.rst``) showed, each with its failing case. The bench runs below are those of
``signoff run signoff/newburgh_eco13.toml --only bench`` on the patched copy, and the make targets
named below run at commit c7ab8b6. Release 2.0 carries the RTL of release 1.3, so rows R15 to R22
hold for it too, and its bench runs these tests through ``signoff/newburgh.toml``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R10
     - Keeping the write clear and counting only the increment of the clear's own cycle still
       loses every event between the host's read and its write. At 20 MHz that gap is about 2.9 us,
       some 285 core cycles, so a test that sums the counts read against the events made cannot
       pass.
     - high
     - The read clears the counter in the cycle in which it captures the value, an increment in
       that cycle leaves the counter at 1, and writes to 0x0A and 0x0B are ignored.
     - ``+test=counters,clear_on_read`` (the counts read add up to the events made), which
       fails on release 1.2's RTL
   * - R11
     - The own checks fail on a used spare and on the moved revision tie.
       ``scripts/clock_arrivals.tcl`` with ``scripts/check_clock_tree.py``, and
       ``scripts/scan_flush.py``, fail on any spare whose output drives a net, and the scan flush
       removes the spares before it traces. ``scripts/check_revision_ties.py`` reads the bit's
       value from the pair's name and fails when ``u_other`` drives.
     - high
     - The ECO stage writes the spares that it used to ``build/newburgh_eco13/used_spares.txt``.
       The checks accept a driving spare only when it is listed, and the scan flush keeps the
       listed cells. The revision check takes whichever tie of a pair drives ``revision[N]``,
       requires the other open and beside it, reads the value from the driving cell, and runs
       with 0x0103 on release 1.3.
     - bad cases in ``tests/cases`` (bit 0 moved to its other tie, one listed and one unlisted
       driving spare), and the own checks on release 1.3's database
   * - R12
     - A sign-off skew goal at release 1.2's 1.718 ns would fail a successful return to release
       1.1's clock wires, which measured 1.724 ns in run r018.
     - high
     - The goals keep release 1.2's bounds, with the skew as sign-off measures it at 1.77 ns.
     - ``goals`` check of ``signoff/newburgh_eco13.toml``
   * - R13
     - The spares and the revision ties are ``dont_touch``, so connecting or disconnecting one of
       their pins stops the edit.
     - low
     - The edit clears ``dont_touch`` on the cells and nets that it edits and sets it again
       before it writes the database.
     - the ECO edit stage (``flow/scripts/metal_eco_edit.py``)
   * - R14
     - Increments are dropped at 0xFFFF, so a conservation sum that reaches saturation fails.
     - low
     - The conservation test starts well below saturation, and saturation is tested on its own.
     - ``+test=counters,clear_on_read``

Rows R15 to R22 come from a review of the plan that had no part in writing it. It checked the
gate-level change by evaluating one clock step of the 32 counter flops and both clock-gate
enables of release 1.2's netlist, with and without the edit, over 14,200 states, and found no
mismatch with the RTL of either release. It also ran a small simulation of ``rfp_spi_slave`` and
``rfp_registers`` with both patches. Its other findings are these.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R15
     - The plan said that all 37 moved clock nets get their release 1.1 wires back, while the
       edit gives back 18 and keeps 19. The reason for the kept ones stood only in a comment.
     - medium
     - The specification (Clock wires of release 1.1) lists the reason and the trial routes
       that found it, and the ``nets_rerouted`` bound is the edit's own list plus the 18 nets.
     - the edit's log, ``report_clock_routes.py --restored`` in the final stage, and the
       ``frozen`` and ``goals`` checks of the release run
   * - R16
     - No bench existed for release 1.3, and release 1.2's bench takes a read as free of side
       effects (two reads of ``LOST`` in a row must grow), so it fails on the new RTL.
     - high
     - ``eco/tb_1_3.patch`` clears the model's counters on every read of 0x0A and 0x0B, ignores
       the writes, reworks the overflow and counter tests and adds the conservation sweep. A
       fault puts the write clear back.
     - ``bench`` and ``faults`` of ``signoff/newburgh_eco13.toml``
   * - R17
     - A read while ``clk`` is stopped returns 0, and the read strobe fires when ``clk`` runs
       again, so the count is cleared unread. Release 1.2's read had no side effect there.
     - low
     - None in metal. :doc:`interface` (Requests that meet) says to read the counters only with
       ``clk`` running.
     - none
   * - R18
     - The plan claimed the base layers and the fill of unchanged layers equal, but nothing
       compared the GDS, and ``fill.py`` draws the front-end fill and the Metal1 to Metal4 fill
       again from the new drawing.
     - medium
     - The final stage compares every GDS layer and datatype outside Metal1 to Metal5 and Via1
       to Via4 with release 1.2's GDS and fails on any difference
       (``scripts/compare_gds_layers.py``).
     - ``build/newburgh_eco13/gds_layers.txt`` of the release run, and the bad cases of
       ``tests/test_gds_layers.py``
   * - R19
     - The four-state reset check runs on the synthesized netlist, so it never sees the gates
       that the edit adds.
     - low
     - None in this release. The new gates are safe against unknown addresses, because
       ``register_read`` resets to 0 and so holds both read clears low.
     - none
   * - R20
     - The plan named no fallback for a timing, antenna or DRC miss on the rerouted nets, and the
       hold bound (+0.02 ns) is near release 1.2's +0.026 ns.
     - low
     - None needed in the trial. A miss would take the three free cells of group 39
       (``xor2``, ``buf_1``, ``dfrbp_1``) or a neighbouring group as a delay, or a detour.
     - ``make eco13-timing`` and the release run's sign-off
   * - R21
     - Small faults of the documents: the ``REVISION`` row named release 1.2 beside 0x0103, the
       spare group's place was that of one cell, not the group's centre at (1254.6, 1422.8) um,
       and the interface did not say to hold ``spi_mosi`` low in test mode.
     - low
     - Corrected in :doc:`interface` and the specification.
     - none
   * - R22
     - A read of ``FRAME_ERRORS`` or ``LOST`` that stops after SPI edge 7 but before edge 32
       clears the counter, since the slave requests the read data at edge 7, and the host never
       receives the count. Transfers of 4 or 7 edges leave it alone, as a bench run on a
       scratch copy showed.
     - medium
     - None in this release, since a clear at the end of the transfer needs a new flop and a new
       strobe. :doc:`interface` says to complete every read of a counter.
     - none: a test of it would fail on release 1.3

Release 2.0
-----------

Rows R23 to R25 are defects of release 1.3 that were shown after its release, each with its
failing case. Release 2.0 mends them in ``rtl/`` and is a new layout, so no change plan on a
frozen database was needed. Each row has a test that fails on release 1.3's RTL and passes on
release 2.0's, and a ``[[fault]]`` of ``signoff/newburgh.toml`` that puts the defect back. The
faults of R23 and R25 must fail the design's bench. Only a stuck bit inside a macro shows R24,
which the design's bench may not reach, and the sign-off does not count a failing extra bench run
as a catch, so the fault of R24 must fail the own BIST check (``scripts/bist_final.py --stuck 2.1:37
--pipeline-reset``) on the synthesis of the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R23
     - A ramp of 2 reads of 8 pixels at the full rate, with ``in_clk`` stopped 1 to 9 ns after
       edge 32, the second beat of the last sample. The records of pixels 0 to 6 leave about
       133 ns after their second beats, and that of pixel 7 not within 5 us, because the input
       unit registers the pad inputs and writes a sample into the FIFO at the edge after its
       second beat.
     - high
     - The beat assembly, the FIFO write and the lost-sample count take the pad inputs at the
       edge itself.
     - ``+test=frames,last_beat``: ``in_clk`` held low and held high after the last beat, and a
       sample lost at that edge counted in ``LOST``; fault ``input_registered_beats.patch``
   * - R24
     - ``PIPELINE_RESET`` held through a BIST run with data bit 37 of B2.1 stuck at 0 gives
       ``STATUS`` 0x0018 and ``BIST_FAIL`` 0x0000, because the bands' BIST capture and compare
       stages are held by the pipeline reset while the controller runs.
     - high
     - Those four flops are reset by the ``clk`` reset, as the controller is. The run then gives
       0x0008 and 0x0080.
     - extra bench ``+test=bist_fault`` of ``signoff/newburgh.toml`` (the stuck bit, with the
       reset held on a later run, on the first run after ``rst_n``, and set and cleared inside a
       run), ``+test=bist_pipeline_reset`` on good macros, ``make bist-final`` on the final
       netlist with the reset held; fault ``bist_pipeline_reset.patch``
   * - R25
     - ``rst_n`` for 40 to 100 ns during a BIST run, then a ramp of 3 reads of 8 pixels. The
       ``A_BIST_EN`` assertion fails at the first access of bank 0, because it samples the gated
       macro clock and compares the last BIST edge before the reset with that access, which
       comes thousands of cycles after ``A_BIST_EN`` fell.
     - medium
     - The assertion holds the datasheet's rule in cycles of ``clk`` in ``rfp_bank_band`` and is
       off while the reset is asserted. The specification states what ``rst_n`` does to
       ``A_BIST_EN``.
     - ``+test=bist,bist_pipeline_reset,bist_reset``: ``rst_n`` of 40, 70 and 100 ns at 2, 47 and
       96 us into a run, each followed by a ramp checked against the model; fault
       ``bist_enable_check.patch``. The power-up case, with the flops starting with ``A_BIST_EN``
       high, has no test, because the bench cannot set the flops' start values.

