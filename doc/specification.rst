Newburgh-RFP specification
==========================

Newburgh-RFP fits the slope of every pixel of one subarray up the ramp of
nondestructive reads and rejects cosmic-ray jumps as it goes. Each sample
updates its pixel's 192-bit state in one read-modify-write of an SRAM bank.
At the last read of a ramp the chip sends one 48-bit record per pixel. The
chip is built in IHP SG13G2 with a 100 MHz core clock, twelve 1024x64
single-port SRAM macros and 65 pads. The pins and registers are described in
:doc:`interface`, and the review of this plan in :doc:`design_review`.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - chip top (pads only), core
     - ``newburgh_chip``, ``newburgh_core``
   * - sign-off level
     - ``newburgh``, one flat level with the pad ring
   * - modes
     - ``func``, ``bist``, ``shift``
   * - clocks
     - ``clk``, ``in_clk``, ``spi_sck``, ``out_clk`` (generated on its port)
   * - sizing parameter
     - ``MAX_READS``, the longest ramp, 32 to 64
   * - bench run for full load
     - ``+test=full_load``

Pixel state
-----------

The pixel index p counts samples from the frame start, and the read index r
counts frame starts from the ramp start. The bank is p[1:0] and the word
address p[11:2]. Each bank is three macros wide, one 64-bit word each. The
widths below are for ``MAX_READS`` = 64.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
     - meaning
   * - 0
     - 15:0
     - ``last_read`` (L)
     - previous read of the pixel
   * - 0
     - 31:16
     - ``first_read`` (F)
     - first read of the open segment
   * - 0
     - 54:32
     - ``seg_sum`` (S)
     - sum of y' = y - F over the segment, two's complement
   * - 0
     - 60:55
     - ``seg_reads`` (n)
     - reads in the segment minus one
   * - 0
     - 61
     - ``saturated``
     - a read reached the saturation level; the ramp of this pixel has ended
   * - 0
     - 62
     - ``saturated_first``
     - read 0 reached the saturation level
   * - 1
     - 27:0
     - ``seg_cross`` (Q)
     - sum of (2t - (m - 1)) y'\ :sub:`t` over the m reads of the segment,
       t = 0 to m - 1, two's complement
   * - 1
     - 63:28
     - ``seg_sq`` (SQ)
     - sum of squared differences in the segment, saturating at
       2\ :sup:`36` - 1
   * - 2
     - 24:0
     - ``pool_num``
     - sum of the folded segments' Q / ``READS``, 3 fraction bits, two's
       complement
   * - 2
     - 40:25
     - ``pool_den``
     - sum of the folded segments' D(m)
   * - 2
     - 45:41
     - ``jumps``
     - jumps flagged, saturating at 31

Unused bits are written as 0. The widths follow from the longest ramp. A read
y is 16 bits, so y' and the differences need 17 signed bits. S is at most
63 x 65,535 in magnitude, 23 signed bits. Q is at most 65,535 x m\ :sup:`2`/2
= 2\ :sup:`27` in magnitude, 28 signed bits. The pooled numerator is at most
65,535 x ``READS``/2 < 2\ :sup:`21` in magnitude, which with 3 fraction bits
is 25 signed bits. D(64) = 43,680 needs 16 bits. A new segment needs two reads
before it can be tested again, so at most 31 jumps can be flagged in 64
reads.

Arithmetic
----------

All arithmetic is on integers. floor() rounds toward minus infinity.

Tables, indexed by the number of reads or by n:

- R(N) = floor(65536/N + 1/2) for N = 2 to ``MAX_READS``, 16 bits.
- D(m) = m(m\ :sup:`2` - 1)/6 for m = 1 to ``MAX_READS``, 16 bits (D(1) = 0).
- C(n) = floor(256 (n + 1)/(n - 1) + 1/2) for n = 2 to ``MAX_READS`` - 1,
  10 bits (C(2) = 768).
- P(n) = n\ :sup:`2` + n + 1, 12 bits.

For a sample y of pixel p with stored state L, F, S, n, Q, SQ, the working
settings N = ``READS``, ``SATURATION``, ``RN``, ``SN`` and ``VG``, and read
index r:

- d = y - L, S1 = L - F, y' = y - F.
- The sample saturates when y >= ``SATURATION``.
- The jump test runs when r > 0, the pixel's ramp has not ended, the sample
  does not saturate and n >= 1:

  - e = n d - S1 and E = e\ :sup:`2`.
  - T1 = ``RN`` P(n) + floor(``SN`` (n + 1) max(S1, 0) / 256).
  - T2 = floor(``VG`` C(n) max(n SQ - S1\ :sup:`2`, 0) / 65536) when
    ``VG`` is not 0 and n >= 2, else 0.
  - A jump is flagged when E > T1 and E > T2.

T1 is k\ :sup:`2` times the variance of e under read noise and shot noise,
with ``RN`` = 2k\ :sup:`2`\ σ\ :sup:`2` and ``SN`` = 256 k\ :sup:`2`/g for a
read noise of σ DN and a gain of g electrons per DN. Under read noise alone,
e has the variance 2σ\ :sup:`2`\ (n\ :sup:`2` + n + 1). Under shot noise of
s DN per read it has n(n + 1)s/g, which is (n + 1) S1/g because S1 = ns. T2 is the same variance estimated from the
segment's own differences, c(n)(n SQ - S1\ :sup:`2`) with c(n) = (n + 1)/(n -
1), weighted by ``VG``/256 = k\ :sup:`2`. It applies from the third difference
of a segment on. A fold of a segment of m reads adds F(Q) = floor(Q R(N) /
8192) to ``pool_num`` and D(m) to ``pool_den``.

The state update takes the first case that applies:

.. list-table::
   :header-rows: 1

   * - case
     - new state
   * - r = 0 (the ``in_ramp`` sample)
     - L = F = y, S = Q = SQ = 0, n = 0, ``pool_num`` = ``pool_den`` =
       ``jumps`` = 0, ``saturated`` = ``saturated_first`` = (y >=
       ``SATURATION``)
   * - the pixel's ramp has ended (``saturated`` = 1)
     - unchanged
   * - the sample saturates
     - fold the stored segment (m = n + 1) if n >= 1, then n = 0, S = Q =
       SQ = 0, ``saturated`` = 1; L and F unchanged
   * - a jump at n >= 2
     - fold the stored segment (m = n + 1), ``jumps`` + 1, then L = F = y,
       S = Q = SQ = 0, n = 0
   * - a jump at n = 1
     - no fold (the test cannot tell which of the two differences holds the
       jump, so the two-read segment is discarded), ``jumps`` + 1, then L =
       F = y, S = Q = SQ = 0, n = 0
   * - otherwise
     - Q = Q + (n + 1) y' - S, S = S + y', SQ = min(SQ + d\ :sup:`2`,
       2\ :sup:`36` - 1), n = n + 1, L = y

The jump count saturates at 31. At the last read, r = N - 1, the new state
above is written back as usual, and the record is formed from it with the
open segment folded: when the last case applied, the record's ``pool_num``
and ``pool_den`` add F(Q) and D(n + 1) of the new state; in every other case
the open segment holds at most one read and adds nothing. The record is
{``pool_num``, ``pool_den``, ``jumps``, ``saturated``, ``saturated_first``}.

Estimator
~~~~~~~~~

Q/2 is the segment's sum of (t - t̄)y and D(m)/2 its sum of (t -
t̄)\ :sup:`2`, so ``pool_num`` x N / (8 ``pool_den``) = ΣQ / ΣD is the
least-squares slope of one line fitted to all folded segments, each with its
own offset. Under read noise σ its variance is 12σ\ :sup:`2` / Σ m(m\ :sup:`2`
- 1), the least for any unbiased linear estimate of this model. Dividing by N
through R(N) keeps ``pool_num`` in 25 bits. The rounding of R(N) adds at most
about 2\ :sup:`-16` relative error, and the floor of each fold loses less than
one unit of ``pool_num``, which is at most N/(8 ``pool_den``) DN per read in
the slope. For a clean 64-read ramp that is 1.8 x 10\ :sup:`-4` DN per read.
For the segments {100, 110, 120, 130, 140} and {1000, 1014} of a 7-read ramp,
whose pooled fit is 214/21 = 10.19, the record gives 243 x 7 / (8 x 21) =
10.125.

Bank schedule and pipeline
--------------------------

Samples are issued on even cycles only, at most one every two cycles. A
sample issued at edge t0 reads its bank at edge t1 (odd) and writes it back at
edge t8 (even), so a bank never sees a read and a write on the same edge,
whatever the pixel order. A pixel is read again at least nine edges after its
write when the frame holds eight or more pixels. The issue stage still
compares each pixel with the last three issued samples, which are the only
ones whose write-back can come after its read.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - t0
     - issue
     - pop the FIFO, tag, frame checks, register the bank's read request
   * - t1
     - SRAM read
     - the bank samples address, ``A_MEN`` and ``A_REN``
   * - t2
     - capture
     - ``A_DOUT`` of the bank into its capture registers beside the pins
   * - t3
     - select
     - 2:1 in the band, then north or south, transport to the centre band;
       d, y', S1, saturation
   * - t4
     - multiply
     - n d, (n + 1) y', n SQ, S1\ :sup:`2`, d\ :sup:`2`, threshold factors
   * - t5
     - square
     - E, T1, T2, fold product of the stored segment
   * - t6
     - decide
     - jump, next state, pool add; fold product of the open segment for a
       last read
   * - t7
     - write request
     - 192 bits into the bank's write registers beside the pins; record to
       the formatter
   * - t8
     - SRAM write
     - the bank samples ``A_MEN``, ``A_WEN`` and data

One multiplier serves the fold. It forms F(Q) of the stored segment at t5 and,
for a last read, F(Q) of the open segment at t6. Samples come every other
cycle, so the two uses never meet. Every record leaves the same number of
cycles after its sample's issue.

The SRAM's clock to ``A_DOUT`` is 7.35 ns at the slow corner, 7.72 ns with
5% derate. With 0.3 ns of uncertainty and the capture flop's setup, about
1.6 ns is left at t2, so the capture registers stand at the macro pins.

Clocks and clock gating
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - loads
   * - ``clk``
     - north pad
     - 100 MHz (20 MHz in ``shift``)
     - the core
   * - ``in_clk``
     - west pad
     - 100 MHz, any phase
     - pad capture, beat assembly, FIFO write side
   * - ``spi_sck``
     - south pad
     - up to 20 MHz, only during a transfer
     - SPI shift register and bit counter
   * - ``out_clk``
     - east pad, ``clk`` forwarded
     - 100 MHz
     - the receiver of ``out_*``

The root clock gates sit in the core just inside the ``clk`` pad. One gates
the update pipeline, segment close and formatter, one each bank's six macro
clock pins, and one the BIST controller. The FIFO read side, issue, registers
and the gate enables run on the ungated branch. Leaf clock gates from
synthesis sit under these for every register group of four or more flops that
shares an enable (``CLOCK_GATE_MIN_FLOPS``), the bank capture (t2) and write
(t7) registers among them. A smaller group keeps its value through a hold mux. A bank's macro gate is open
at its read and write edges (t1, t8), on every cycle of a BIST run, and for
one edge before and one after each change of ``A_BIST_EN``, with both macro
enables low at those two edges. ``A_MEN`` and ``A_BIST_MEN`` are high only in
a cycle whose closing edge accesses that macro.

Clock tree skew budget
~~~~~~~~~~~~~~~~~~~~~~

The skew limit is 0.6 ns over every ``clk`` sink, registers and macro clock pins, in every mode
at the slow corner. The tree is built to 0.55 ns of it, so that 0.05 ns remains. Skew is the
latest sink less the earliest, so each term below is a share of the spread around the latest
register arrival, the target to which the tree step balances every leaf tree.

.. list-table::
   :header-rows: 1

   * - term
     - allowance
     - how the flow holds it
   * - register spread inside a leaf tree
     - 0.20 ns
     - branches balanced to the target in rounds, each within 0.08 ns; a branch left later than
       the target by more than 0.08 ns has its delay cells stepped down
   * - register spread between leaf trees
     - 0.10 ns
     - each leaf net delayed at its driver to the target, within 0.08 ns
   * - SRAM advance
     - 0.10 ns
     - macro clock pins aimed 0.1 ns before the target (``CLOCK_MACRO_LEAD`` in
       ``flow/cts.mk``)
   * - muxed branches of test mode
     - 0.05 ns
     - the ``in_clk`` and ``spi_sck`` roots aimed 0.12 ns before the target in shift, and
       stepped down on routed arrivals
   * - routed against estimated arrivals
     - 0.10 ns
     - the repair stage balances again on the routed arrivals; its own route moves them again
   * - total
     - 0.55 ns
     -

On the routed tree of run r018 the skew was 0.474 ns in ``func`` and ``bist`` and 0.479 ns in
``shift`` and ``capture`` at the slow corner. The registers spread from 2.826 to 3.300 ns, and
0.121 ns of that is one slew-split register in the alley beside its SRAM, whose buffer adds a
stage. The SRAM clock pins (2.825 to 2.972 ns) lie inside the spread but for 0.001 ns, and the
``in_clk`` branch of test mode reaches 0.006 ns below it.

The SRAM advance buys hold at the SRAM inputs and costs setup on the SRAM read paths. With the
macros 0.3 ns ahead (run r016), the read paths had 1.0 to 1.8 ns of setup slack at the slow
corner and the write paths at least 3.0 ns, while the worst input hold slack was 0.04 ns at the
fast corner. The advance is therefore set to 0.1 ns, which keeps the macros inside the spread
of the registers, and the repair stage gives the inputs the hold that the 0.2 ns costs, with a
delay cell beside each SRAM pin short of 0.15 ns.

Clock insertion
~~~~~~~~~~~~~~~

Insertion is the arrival of the latest ``clk`` sink, measured from the ``clk`` pad on the routed
tree with extracted parasitics. The 3.5 ns limit applies to the propagated arrival at the slow
corner without the sign-off derate. ``scripts/check_clock_tree.py`` judges that figure in every
mode and prints the arrival with the late derate (1.05) beside it for information. The derate is
an on-chip variation margin, which the sign-off timing checks already apply to every setup and
hold path that the tree clocks. The insertion limit bounds the nominal delay of the tree, so it
is not derated a second time.

.. list-table::
   :header-rows: 1

   * - release (run)
     - latest sink, slow corner
     - with the late derate
   * - 1.1 (r018)
     - 3.300 ns
     - 3.465 ns
   * - 1.2 (r020)
     - 3.358 ns
     - 3.526 ns
   * - 1.3 (r022)
     - 3.306 ns
     - 3.471 ns

In every release the latest sink is the alley register
``u_core.u_band_south.capture[0][95]``. Release 1.2 meets the limit by this rule, although its
derated figure is over 3.5 ns (review row R9).

Resets
------

``rst_n`` asserts asynchronously in every domain. The ``clk`` and ``in_clk``
domains release it through their own two-flop reset synchronizers. The SPI
slave is reset by ``rst_n`` directly and its bit counter by ``spi_csn`` high.
The soft input reset clears the FIFO as one unit, both pointers and their
synchronizers, each side through its own reset synchronizer, and holds issue
off. It asserts on both sides at once and asynchronously, so it never waits for
``in_clk``. Its minimum length, three ``in_clk`` plus three ``clk`` periods,
covers the release through both synchronizers and the return of the write
side's running flag to ``clk``. The
soft pipeline reset clears issue, tags, the pipeline, segment close and the
formatter, with the FIFO output read and dropped meanwhile; its minimum of
twelve ``clk`` periods covers the eight stages and the formatter. After
either, samples are dropped until the next accepted ``in_ramp`` sample.
:doc:`interface` lists what each reset clears.

Memory BIST
-----------

The BIST controller runs March C- on all twelve macros in parallel through
their BIST ports, one operation per cycle at the core clock:

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - up
     - r0

Data 0 and 1 are all-zero and all-one words, expanded in each band from one
pattern bit. Each read is compared in the macro's own capture registers, and a
mismatch sets its ``BIST_FAIL`` bit. A start waits until the pipeline is
empty, then gives one idle macro edge with ``A_BIST_EN`` low, raises
``A_BIST_EN``, gives one idle edge, runs the 10,240 operations, gives one idle
edge, lowers ``A_BIST_EN`` and gives one more idle edge. The run takes about
10,250 cycles, 103 us. Afterwards the ramp in progress is abandoned.

Scan
----

Four scan chains, balanced within one flop, enter on ``in_data[3:0]`` and
leave on ``out_data[3:0]`` in test mode. In test mode a clock mux at the
``in_clk`` and ``spi_sck`` roots selects ``clk``, the reset synchronizers are
bypassed by ``rst_n``, and ``scan_en`` opens every clock gate. The SRAM
enables are held low in test mode, so that scan never operates a macro.

Two modes time the test. In ``shift`` (``flow/sdc/shift.sdc``) ``scan_en`` is 1
and every scan flop takes its scan input. In ``capture``
(``flow/sdc/capture.sdc``) ``test_mode`` stays 1 and ``scan_en`` is 0 for one
cycle of ``clk`` at 50 ns: every scan flop takes its functional input, the
clock gates follow their own enables, and the paths that cross between
``clk``, ``in_clk`` and ``spi_sck`` in operation are paths of ``clk``, with
setup and hold timed. The repair stage repairs hold in both modes.

Floorplan
---------

The die is square and set by the core. The twelve macros take 12 x 784.48 x 336.46 um = 3.17
mm² and the standard cells about 0.70 mm² after the clock tree and repair, so 52% utilization
needs a core of about 7.4 mm². The core is 2,740 um a side (7.50 mm²), and with 180 um I/O cells,
70 um bond pads and the 70 um seal-ring offset on each side the die is 3,460 um.

.. code-block:: text

   north: clk pad above the west alley, root clock gates below it
   +------------------------------------------------------------------+
   |  B0.0 R0   |w|  B0.1 R0   |e|  B0.2 R0    pins face down          |
   |  north band (200 um): capture and write registers of banks 0, 1  |
   |  B1.0 MX   |w|  B1.1 MX   |e|  B1.2 MX    pins face up            |
   |  centre band (930 um): input, issue, update, close, formatter,   |
   |  SPI, registers and BIST controller                              |
   |  B2.0 R0   |w|  B2.1 R0   |e|  B2.2 R0    pins face down          |
   |  south band (200 um): capture and write registers of banks 2, 3  |
   |  B3.0 MX   |w|  B3.1 MX   |e|  B3.2 MX    pins face up            |
   +------------------------------------------------------------------+
   south: SPI, reset and test pads below the east alley

The three macro columns take 2,353 um of the width, and two alleys of 130 um (w and e) and
margins of 63 um take the rest. The four rows take 1,346 um of the height, and the bands share
the remaining 1,390 um less two cell rows at each core edge, which keep the outer rails whole.
One 192-bit read bus and one 192-bit write bus with their addresses and enables cross rows B1
and B2 for each band, about 440 nets through each pair of alleys. Signals route on Metal1 to
Metal5 and never over a macro. The grid uses Metal5 stripes over the macros, crossing their Metal4
supply pins, and TopMetal1 and TopMetal2 straps and the core ring.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - setup
     - 10 ns period, 0.3 ns uncertainty, 5% derate, slow corner, every mode
   * - hold
     - 0.05 ns uncertainty, slow and fast corners
   * - SRAM read path at t2
     - 10 - 7.72 (clock to ``A_DOUT`` with derate) - 0.3 - setup, about 1.6 ns
   * - input port
     - 4.5 ns max, 1.0 ns min against ``in_clk`` at its pin
   * - output port
     - 4.0 ns max, 0 ns min against ``out_clk`` at its pin, 8 pF, with the kit's 16 mA output
       cell on every output; the data paths carry 0.5 ns (fast) to 1.1 ns (slow) of added delay
       for hold, because the pad's rise arc, which ``out_clk`` takes, is slower than its fall arc
   * - simultaneous switching
     - a quiet output held low stays at or below 0.8 V at its receiver, the input low level of a
       3.3 V CMOS receiver, at the fast corner while all data outputs switch together
   * - SPI
     - 20 ns in, 22 ns out against ``spi_sck``; ``spi_miso`` is launched on the rising edge,
       so its budget gets a full period
   * - scan shift
     - 50 ns, four chains balanced within one flop
   * - clock tree
     - insertion at most 3.5 ns from the pad, skew at most 0.6 ns over all sinks
   * - power
     - idle at most 15% and a quarter-rate stream at most 40% of full load; 92% of flops behind
       a clock gate
   * - static drop
     - 1.6% of 1.2 V at full load on VDD and VSS, which is 2% at 1.25 times full-load power

Timing exceptions
-----------------

The table lists every false path and maximum delay in the mode constraints, with what covers
it. The ``func.sdc`` lines also hold in ``bist``, which reads that file. No mode has a multicycle
path or clock group. The crossings check of sign-off finds every crossing in ``func`` and
``bist`` and confirms that it has the structure of its ``[[crossing]]`` entry in
``signoff/newburgh_constraints.toml``. It does not judge Gray coding or the stability of the
data, and it does not search ``shift``. The ``capture`` mode has no exception between
registers: the paths that cross clock domains in operation are timed there for setup and
hold.

.. list-table::
   :header-rows: 1

   * - mode
     - SDC line
     - reason
     - covered by
   * - func, bist
     - ``func.sdc:67``, ``func.sdc:68``, ``in_clk`` to ``clk``, 10 ns maximum and no hold
     - FIFO pointers and the lost-sample count cross through two-flop synchronizers, and a FIFO
       word is read only after the write pointer has passed it
     - crossings check (synchronizers on ``write_gray``, ``lost_gray`` and ``write_active``,
       and ``u_fifo.memory`` qualified by the write pointer)
   * - func, bist
     - ``func.sdc:72``, ``func.sdc:73``, ``clk`` to ``in_clk``, 10 ns maximum and no hold
     - the read pointer crosses back through a synchronizer, and the soft input reset enters
       the ``in_clk`` reset synchronizer asynchronously
     - crossings check (synchronizer on ``read_gray``, reset scheme on ``input_reset``)
   * - func, bist
     - ``func.sdc:77``, ``func.sdc:78``, ``spi_sck`` to ``clk``, 10 ns maximum and no hold
     - SPI requests cross as synchronized toggles, and the shift registers they qualify stand
       still until the next transfer
     - crossings check (synchronizers on ``read_request`` and ``write_request``, and the SPI
       address and data registers qualified by them)
   * - func, bist
     - ``func.sdc:82``, ``func.sdc:83``, ``clk`` to ``spi_sck``, 10 ns maximum and no hold
     - the read acknowledge crosses through a synchronizer, and the read hold register is
       loaded into the shift register only after it
     - crossings check (synchronizer on ``read_acknowledge``, ``read_hold`` qualified by it)
   * - func, bist
     - ``func.sdc:87``, ``func.sdc:88``, from ``rst_n``, 10 ns maximum and no hold
     - ``rst_n`` asserts asynchronously and is released through the reset synchronizer of each
       domain, or with ``spi_sck`` stopped in the SPI slave
     - crossings check (reset scheme on ``rst_n`` for the ``clk`` and ``in_clk`` synchronizers),
       and for the SPI slave the written reason only, which the check prints as not verified
   * - shift
     - ``shift.sdc:49``, every register to the D pin of every scan flop, no hold
     - ``scan_en`` selects SCD in every scan flop for the whole shift, so D is never taken
     - structural check in ``make scan-flush`` (below)
   * - shift
     - ``shift.sdc:54``, ``shift.sdc:55``, from ``rst_n``, 10 ns maximum and no hold
     - test mode bypasses the reset synchronizers, and the tester holds ``rst_n`` high through
       the shift
     - the written reason only
   * - capture
     - ``capture.sdc:47``, ``capture.sdc:48``, from ``rst_n``, 10 ns maximum and no hold
     - test mode bypasses the reset synchronizers, and the tester holds ``rst_n`` high through
       shift and capture
     - the written reason only

The cut at ``shift.sdc:49`` is true only while every SCE pin follows ``scan_en``. Before it
shifts the chains, ``make scan-flush`` traces the SCE pin of every scan flop in the final
netlist back to the core side of the ``scan_en`` pad cell. It fails if the trace passes any cell
other than a buffer or an inverter, ends on a tie cell or a constant, or counts an odd number of
inverters. The shift simulation alone cannot find such a cell, because it holds ``scan_en`` and
``test_mode`` high, and an AND gate with ``test_mode`` or a tie-high cell passes it. On the final
netlist of run r011 the 3,821 scan flops reach ``u_pad_scan_en.u_cell`` through 14 buffers each
and no inverter. You can run the trace alone with ``python3 scripts/scan_flush.py --trace-only``.

The flow's global routing step adds one more false path, to the record ports
(``flow/scripts/global_route_pre.tcl``). Sign-off and the hand-off constraints start from the mode
files and never see it.

Release 1.2 change
------------------

Release 1.2 adds the ``OPTIONS`` and ``REVISION`` registers of the interface as a functional ECO
of release 1.1's final database. The RTL, testbench and flow scripts of release 1.1 stay as they
are, so ``make`` still builds that database. ``eco/rtl.patch`` and ``eco/tb.patch`` hold the
change, ``make`` applies them to a copy in ``build/newburgh_eco/src``, and the stages of
``flow/eco_change.mk`` carry the change into the layout. ``signoff/newburgh_eco.toml`` signs the
result off against the same limits, with a ``[frozen]`` table and its own goals.

Logic
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - new flops
   * - ``rfp_registers``
     - ``OPTIONS`` bit 0 (``setting_jump_off``) and the read mux rows of 0x0E and 0x0F; the
       ``rfp_revision`` wrapper holds the 16 tie pairs of ``REVISION``
     - 1
   * - ``rfp_issue``
     - ``working_jump_off`` joins the working set at the ramp start that takes the commit
     - 1
   * - ``rfp_update``
     - ``jump_off3`` is copied with ``rn3``, ``sn3`` and ``vg3`` when a read-0 sample enters t3,
       and ``test4`` takes ``test3 && !jump_off3``
     - 1
   * - ``rfp_spi_slave``
     - no RTL change, but the inputs of its 16 ``read_hold`` registers are copied, because the
       read mux in front of them changed
     - 0

``JUMP_OFF`` enters the jump decision at the D input of ``test4``. In run r018 that path had
+8.791 ns of setup slack and +0.389 ns of hold slack at the slow corner in ``func``, against
+2.427 ns at ``jump6``, where the margins' signs are registered. Gating ``test4`` keeps the new
gate off the long path through the margin adders, and because ``test5`` is the only use of
``test4``, a 0 there means that no jump is flagged while every other case of the state update
is unchanged. A ramp's samples keep the value that ``jump_off3`` took at their read-0 sample,
so a commit reaches only ramps that start after it.

The working set, ``working_jump_off`` among it, and a waiting commit are cleared by the chip
reset only, as before. Neither soft reset touches them, so a calibration ramp that starts after
a ``PIPELINE_RESET`` or an ``INPUT_RESET`` still runs with the jump test off. ``jump_off3`` has
no reset and is loaded again by the read-0 sample that every accepted ramp starts with.

``OPTIONS`` crosses from the SPI side as the other settings do. The SPI slave's write request
crosses into ``clk`` as a synchronized toggle, the register is written in the ``clk`` domain,
and the commit copies it into the working set in ``rfp_issue``. ``jump_off3`` runs on the
pipeline's gated clock under the same enable as ``vg3``, so the change adds no crossing and no
timing exception.

Cone copy
~~~~~~~~~

No tool computes a functional patch. ``flow/scripts/eco_cones.py`` reads release 1.1's
synthesized netlist and that of the patched copy, made with the same synthesis settings, and
simulates the cone in front of every register, SRAM and pad input
under 8,192 random patterns of the cone's inputs (register outputs by name, constants, the
revision ties). Cones whose values differ, and the inputs of new registers, are the changed
ones. Comparing values rather than gates is needed because the two syntheses map equal logic to
different gates. The comparison gives 20 changed register inputs: the three new flops, the 16
``read_hold`` registers and ``test4``. ``flow/scripts/eco_edit.tcl`` copies their cones into the
database, 212 gates after the 102 buffers of technology mapping are left out (the release's
floorplan step removes those too), moves each changed register input onto its new cone, and
sweeps the gates left without a load, 121 of them. The copied gates read each release net
through a buffer of their own (``eco_tap_*``, 143 of them), taken from ahead of the release's
buffers where a net already has eight loads, so a release net gains one load at most and every
net that the repairs may change is a new one. Gates that had no
load in the release, such as the tree's 294 dummy clock loads, are kept. Register names match
between the netlists, and gate and net names do not.

``setting_jump_off`` is a group of one flop with its own enable, so synthesis gives it a hold
mux rather than a clock gate, and that mux is part of its copied cone. The cone step stops with
an error on any new leaf clock gate, which the edit does not create. New flops take the scan flop of the
release. Each takes its clock, reset and scan enable from the first release register that
shares its clock and reset in the patched netlist and whose nets have room for one more load,
so it joins a leaf net of its own clock gate within the fanout limit of eight, and is placed
beside that register. ``jump_off3`` has no reset and takes a tie-high cell
of its own, as the release's registers without a reset do. The new flops are stitched into the
three shortest scan chains after the nearest release register there, which makes the four
chains 956 flops each.

Revision
~~~~~~~~

``rfp_revision`` places a kit tie cell for each bit (``u_drive``, its value in 0x0102) and a
tie of the other value (``u_other``, output open) in the same generate block, both with
``(* keep *)``. A named step of the edit script places each pair side by side on one row,
beside the ``read_hold`` register that captures its bit, fixed and ``dont_touch``, and the sweep
skips them. All 16 read mux bits of 0x0F are copied, because they read the ties. Thirteen of
the bits read 0 both before and after, so a copy of changed functions alone would keep release
1.1's mux without a tie on it. To change bit N later as a metal-only fix, move the bit's net
from ``u_drive``'s output to ``u_other``'s output on Metal1 and Metal2.
``scripts/check_revision_ties.py`` fails where a bit's tie has no tie of the other value
beside it.

Spare cells
~~~~~~~~~~~

About 1% of the logic cells are added as spares, in groups of nine: ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
``sg13g2_xor2_1``, ``sg13g2_buf_1`` and a plain reset flop ``sg13g2_dfrbp_1``. Every spare is
named ``spare_<group>_<kind>``. Its inputs, the flop's clock, reset and data included, are tied
low by ``sg13g2_tielo`` cells named ``eco_spare_tie_*`` with at most eight pins each, and its
outputs are open, so the clock tree gains no sink. The groups are shared out over five regions
in proportion to their logic cells, a cell counting to the region of its nearest register:
the update pipeline (update, segment close and issue), the north band, the south band, the
registers and SPI (with the BIST controller), and the input and output units (input unit and
formatter). Within a region each group sits at one of evenly spaced cells along a serpentine
walk over 50 um squares. Spares are fixed and ``dont_touch``. The clock tree check and the scan
flush leave them out, report how many, and fail on a spare whose output drives a net.

Placement, routing and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edit removes the metal fill and the filler cells and places every new cell in a free
site nearest to the middle of what it connects to, with every release cell fixed. It routes
the changed nets by incremental global and detailed routing. The router can still move
neighbouring wires and clock trunks, which release 1.1 balanced to 0.474 ns on its routed
arrivals, so the own clock tree check on the ECO's database judges the tree against the
0.6 ns limit. A repair round then extracts the edited database, lists the test modes' hold
misses, and repairs slew, capacitance, setup and hold with every release cell and net held
``dont_touch``, so that only new cells are sized and new nets buffered. The 20 release registers
that the copied cones drive stay free, because the resizer cannot put a buffer ahead of a held
pin.
It routes what it changed, and the final stage adds fill and the seal ring as release 1.1's
does.

The spares and ties add about 0.1 points of utilization against the 52% target, and the
copied cones stay on paths with more than 5 ns of setup slack. The sign-off configuration's
goals bound the cells added, the setup and hold slack and the skew.

Release 1.3 change
------------------

Release 1.3 is a metal-only ECO of release 1.2's final database (run r020, commit ad1e577). It
makes three changes: ``FRAME_ERRORS`` and ``LOST`` are cleared by a read instead of a write,
``REVISION`` reads 0x0103, and 18 of the 37 clock nets that release 1.2's route moved get their
release 1.1 wires back. Every cell of release 1.2, fillers included, keeps its master, place and
orientation, and only metal and via layers change. ``eco/rtl_1_3.patch`` holds the RTL change and
is applied to the copy in ``build/newburgh_eco13/src`` after release 1.2's patches.
``flow/scripts/metal_eco_edit.py`` edits the netlist and the wires, and
``flow/scripts/metal_eco_route.py`` routes the nets that the edit changed.
``signoff/newburgh_eco13.toml`` signs the result off against the same limits.

Counters cleared on read
~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.2 a write clears ``FRAME_ERRORS`` or ``LOST``, and that write comes in an SPI
transfer of its own after the read. At 20 MHz the shortest time from the read's capture of the
count to the clear is about 2.9 us. It is made up of the rest of the read transfer, 100 ns with
``spi_csn`` high, 25 ns to the first edge and the write transfer up to its clear. In those
285 or so core cycles, up to about 140 frame errors can be counted and then cleared unread, and
a clear in the cycle of an increment wins over the increment as well.

In release 1.3 the read clears the counter in the core cycle in which it captures the value.
That is the cycle in which the SPI slave's strobe ``register_read`` is high, at whose closing
edge ``read_hold`` takes ``register_read_data``. At that edge the counter takes 1 when its event
(``frame_error`` or ``sample_lost``) is high in the same cycle, and 0 otherwise. Writes to 0x0A
and 0x0B are ignored. Saturation at 0xFFFF and every other behaviour stay as in release 1.2.
What you see at the registers is given in :doc:`interface` (Error counters).

Gates from spare cells
~~~~~~~~~~~~~~~~~~~~~~

The new logic takes six of the nine cells of spare group 39 in the registers and SPI region,
whose cells stand around (1254.6, 1422.8) um. The edit chooses, among the groups that have every needed
kind free, the one whose ``sg13g2_nor2_1`` is nearest to the two write clear gates together.
``spare_39_nor2_1`` is 55.1 um from the frame-error clear gate and 29.0 um from the lost clear
gate, measured in x plus y between cell centres. ``spare_39_xor2_1``, ``spare_39_buf_1`` and
``spare_39_dfrbp_1`` stay spare, with their inputs tied low.

.. list-table::
   :header-rows: 1

   * - cell
     - inputs
     - output
     - function
     - wire of the output net (um, run r022)
   * - ``spare_39_inv_1``
     - A ``u_core.register_read``
     - Y ``eco13_read_n``
     - NOT ``register_read``
     - 61.1
   * - ``spare_39_nor2_1``
     - A ``eco13_read_n``, B ``_22268_``
     - Y ``eco13_frame_errors_read_clear``
     - a read of 0x0A
     - 71.1
   * - ``spare_39_a21oi_1``
     - A1 and A2 ``eco13_read_n``, B1 ``_22338_``
     - Y ``eco13_lost_read_clear``
     - a read of 0x0B
     - 83.2
   * - ``spare_39_mux2_1``
     - S ``eco13_frame_errors_read_clear``, A0 ``_01076_``, A1 ``u_core.frame_error``
     - X ``eco13_frame_errors_next0``
     - next value of ``frame_errors[0]``: ``frame_error`` in a read of 0x0A, else release
       1.2's next value
     - 275.8
   * - ``spare_39_nand2_1``
     - A ``eco13_lost_read_clear``, B ``u_core.sample_lost``
     - Y ``eco13_lost_event_n``
     - NOT (a read of 0x0B AND ``sample_lost``)
     - 5.6
   * - ``spare_39_o21ai_1``
     - A1 ``u_core.u_registers.lost_samples[0]``, A2 ``eco13_lost_read_clear``, B1
       ``eco13_lost_event_n``
     - Y ``eco13_lost_next0``
     - next value of ``lost_samples[0]``: ``sample_lost`` in a read of 0x0B, else NOT bit 0
     - 273.6

The gates read these nets of release 1.2. Each gains one load, except ``_01076_``, which hands
the D pin of ``frame_errors[0]`` over to the mux's output and takes the mux's A0 instead.

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - place of the driver (um)
     - meaning
   * - ``u_core.register_read``
     - flop ``u_core.u_spi_slave.register_read``
     - (1275.6, 1370.3)
     - read strobe, high for one ``clk`` cycle per read
   * - ``_22268_``
     - inverter ``_43322_``
     - (1257.4, 1457.2)
     - inverse of the address decode of 0x0A
   * - ``_22338_``
     - inverter ``_43407_``
     - (1286.2, 1442.1)
     - inverse of the address decode of 0x0B
   * - ``u_core.frame_error``
     - flop ``u_core.u_issue.frame_error``
     - (1231.9, 1589.5)
     - a frame error in this cycle
   * - ``u_core.sample_lost``
     - flop ``u_core.u_input_unit.sample_lost``
     - (1148.9, 1411.8)
     - a lost sample in this cycle
   * - ``_01076_``
     - NOR2 ``_43402_``
     -
     - release 1.2's next value of ``frame_errors[0]``, the NOR of the bit and the buffered
       clear
   * - ``u_core.u_registers.lost_samples[0]``
     - the flop of bit 0
     -
     - bit 0 of ``LOST``

These pins of release 1.2 cells move to other nets:

.. list-table::
   :header-rows: 1

   * - pins
     - release 1.2 net
     - release 1.3 net
   * - ``place12505/A``, ``place12504/A``, ``_43388_/A``
     - ``_22269_``, the write clear of ``FRAME_ERRORS`` from ``_43323_``
     - ``eco13_frame_errors_read_clear``
   * - ``place12503/A``, ``place12502/A``, ``_43475_/A``
     - ``_22339_``, the write clear of ``LOST`` from ``_43408_``
     - ``eco13_lost_read_clear``
   * - D of ``u_core.u_registers.frame_errors[0]$_DFFE_PN0P_``
     - ``_01076_``
     - ``eco13_frame_errors_next0``
   * - D of ``u_core.u_registers.lost_samples[0]$_DFFE_PN0P_``
     - the output of its release 1.2 next-value gate
     - ``eco13_lost_next0``
   * - L_LO of ``u_core.u_registers.u_revision.g_bit[0].g_low.u_drive``
     - ``u_core.u_registers.revision[0]``
     - open
   * - L_HI of ``u_core.u_registers.u_revision.g_bit[0].g_low.u_other``
     - open
     - ``u_core.u_registers.revision[0]``

Moving the loads of the write clears changes more than bit 0. The buffers ``place12505`` and
``place12502`` also drive the GATE inputs of the counters' clock gates (``sg13g2_slgcp_1``), so
a read of 0x0A or 0x0B now opens its counter's gated clock. Bits 1 to 15 AND the inverse of the
clear into their next values, so they load 0 at the read. Only bit 0 needs new gates, because an
event in the read's cycle must leave it at 1. The old clear gates ``_43323_`` and ``_43408_``
stay in place with outputs that drive no load.

The spares and the revision ties are ``dont_touch``, and a pin of a ``dont_touch`` cell cannot
be connected or disconnected. The edit therefore clears the mark on every cell and net that it
edits and sets it again before it writes the database. It writes the six spares that it used to
``build/newburgh_eco13/used_spares.txt``. The own clock tree check and the scan flush accept a
spare whose output drives a net only when it is listed there, and the scan flush keeps the
listed cells when it removes the other spares before its trace.

Revision bit
~~~~~~~~~~~~

Only bit 0 differs between 0x0102 and 0x0103. Its net ``u_core.u_registers.revision[0]`` moves
from the pair's tie-low cell ``u_drive`` (``sg13g2_tielo``, pin L_LO) to the tie-high cell
``u_other`` (``sg13g2_tiehi``, pin L_HI), which stands beside it on the same row. ``u_drive`` is
left with its output open, so the pair keeps both cells with their roles swapped.
``scripts/check_revision_ties.py`` takes whichever tie of a pair drives ``revision[N]``, requires
the other one open and beside it, reads the bit from the driving cell, and runs with 0x0103 on
release 1.3.

Clock wires of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's incremental route rerouted 37 clock nets whose pins did not change, among them the
south band's trunks ``clock_free_band1_clk`` and ``clock_pipeline_band1_clk``, and so moved the
latest sink from 3.300 to 3.358 ns (review row R9). The edit gives 18 of them exactly their
release 1.1 wire, copied wire by wire from release 1.1's final database, which ``make final``
builds. ``flow/metal_eco_clock_nets.txt`` lists the 18 and the 19 that keep release 1.2's wire.
The edit stops when a listed net's pins differ between the two databases, when the edit itself
changes the net, or when a release 1.1 wire meets a cell that release 1.1 does not have. The
three leaf nets that took a new flop in release 1.2 have other pins than in release 1.1, so they
are in neither list.

The 19 kept nets are leaf nets and two short delay nets. Their release 1.1 wires cover the Metal2
access of pins that release 1.2 added or moved, such as spare tie pins and the pins of the tap
and cone gates, so the router cannot reach those pins without a short. A trial with all 37 given
back left 54 shorts and 21 spacing faults after three router passes, each at such a pin of one
of 17 leaf and delay nets, and a trial with the other 20 found two more
(``clknet_2_1__leaf__38059_`` and ``clock_fanout_15_clk``). The latest sink,
``u_core.u_band_south.capture[0][95]``, has one of the 37 on its clock path,
``clock_pipeline_band1_clk``, and it is given back.

The final stage compares every clock net of the final DEF with release 1.2's
(``scripts/report_clock_routes.py --restored``). It fails when a clock net differs that the list
does not give back, or when a given-back net lacks any segment of its release 1.1 wire.

Routing
~~~~~~~

Two sets of nets are routed again. The first holds the nets that the edit changed: the six new
nets, the nets that the new gates read, ``revision[0]``, and the nets that lost a pin (the tie
nets of the used spares, the two write clears and the old next value of ``lost_samples[0]``).
The second holds every other net with a shape within spacing of a given-back clock wire, 71 nets
in the trial on run r020's databases, most of them release 1.2's tap and cone nets. A net left
with its driver alone, such as the two write clears, stays without wire.

The router rips up neighbouring nets and clock trunks however they are marked. To avoid that,
``metal_eco_route.py`` routes in a scratch copy of the edited database that holds only the nets
to route. Every other wire inside the box around a routed net's cells, widened by 40 um
(``ECO13_WINDOW_UM``), becomes an obstruction there, and wires further out are left out of the
copy. It routes on Metal2 to Metal5 with the release's layer adjustments and fails on a routing
violation or an unrouted net. The new wires are copied back into the edited database net by net,
and every copied shape is checked against every other wire of the chip with the kit's spacing,
the wide-wire rows of its spacing tables included. The router keeps fewer rules to an
obstruction than to a net, so a net found too close to a new wire is routed too in another
round, up to three. In the trial the second round added three nets, and 93 nets were routed in
all. The database's wire iterator leaves out the routers' patches (the ``RECT`` parts of a DEF
wire), so the scripts read them from each release's DEF.

Metal fill of the database within 0.42 um of a new or given-back wire is removed, the spacing
that the kit's fill rules (M1Fil.c to M5Fil.c) require. Run r022 removed it within the wires'
spacing only, and its DRC deck found 5 Metal4 and 27 Metal5 fill shapes too close to the new
wires. The front-end
fill and the Metal1 to Metal4 fill of ``flow/scripts/fill.py`` are drawn again on the sealed GDS,
as in every release. The final stage then compares every layer and datatype of the GDS outside
Metal1 to Metal5 and Via1 to Via4 with release 1.2's GDS (``scripts/compare_gds_layers.py``) and
fails on any difference.

.. list-table::
   :header-rows: 1

   * - layers
     - release 1.3
   * - Metal2 to Metal5, Via1 to Via4
     - new and given-back wires, fill removed beside them
   * - Metal1
     - Via1 landings, fill drawn again
   * - Activ, GatPoly and every other base layer, with their fill
     - equal to release 1.2's
   * - TopVia1, TopMetal1, TopVia2, TopMetal2, with their fill
     - equal to release 1.2's

Sign-off
~~~~~~~~

``signoff/newburgh_eco13.toml`` allows no cell to be added, removed, moved or resized. It keeps
release 1.2's bounds on the setup slack (+0.25 ns), the hold slack (+0.02 ns) and the clock skew
as sign-off measures it (1.77 ns). The skew bound is not tightened to release 1.2's 1.718 ns,
because release 1.1's clock wires, which this change gives back, measured 1.724 ns there in run
r018. The own clock tree check judges insertion as set out in `Clock insertion`_, and skew against
0.6 ns. The new paths in the table below run from ``register_read``, ``frame_error``,
``sample_lost`` and ``lost_samples[0]`` through the new gates to the counter flops and to the
enables of their clock gates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r020)
     - release 1.3 (r022)
   * - setup slack, slow corner, ``func``
     - +0.361 ns
     - +0.366 ns
   * - hold slack, fast corner, ``func`` and ``capture``
     - +0.026 ns
     - +0.050 ns
   * - hold slack, fast corner, ``shift``
     - +0.028 ns
     - +0.050 ns
   * - worst setup slack of the new paths, slow corner
     -
     - +5.448 ns
   * - worst hold slack of the new paths, fast corner
     -
     - +0.295 ns
   * - clock skew, own check, slow corner, ``func`` / ``shift``
     - 0.492 / 0.521 ns
     - 0.477 / 0.481 ns
   * - clock skew as sign-off measures it
     - 1.718 ns
     - 1.732 ns
   * - cells added, removed, moved, resized (``frozen`` check)
     - 885, 121, 0, 0
     - 1, 1, 0, 0 (the revision tie pair, which moves no cell)
   * - nets rerouted (``frozen`` check)
     - 1,150
     - 111
   * - nets routed by the edit (``build/newburgh_eco13/route_nets.txt``)
     -
     - 93
   * - metal fill shapes removed
     -
     - 125 (53 beside the given-back wires, 72 beside the new ones)
