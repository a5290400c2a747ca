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
     - beat assembly, FIFO write side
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
one edge before and one after each change of ``A_BIST_EN``. ``A_MEN`` and
``A_BIST_MEN`` are high only in a cycle whose closing edge accesses that macro.
The macro's datasheet allows no operation in the cycle before or after a change
of ``A_BIST_EN``, so both enables of every macro are low at the ``clk`` edges
on each side of a change, which ``rfp_bank_band`` asserts in cycles of
``clk``. ``rst_n`` is the exception. It clears ``A_BIST_EN`` and the macro
gate enable at once, in any cycle, also in the cycle after a BIST operation,
which leaves only the word of that operation undefined. The assertion is
therefore off while the reset is asserted.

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

On the routed tree of run r024 (release 2.0) the skew was 0.521 ns in ``func`` and ``bist`` and
0.534 ns in ``shift`` and ``capture`` at the slow corner. The registers spread from 2.835 to
3.356 ns, and the latest are the north band's capture registers of bank 0, some of which lie
about 400 um from their leaf buffers. The SRAM clock pins (2.867 to 3.058 ns) lie inside the
spread. In ``shift`` the input FIFO's registers, which the ``in_clk`` root's mux clocks from
``clk``, are latest at 3.368 ns.

The tree step balances on estimated wires, and a leaf group can route later than its estimate.
The clock step stage (``flow/clock_step.mk``) therefore takes out the delay cells ahead of a leaf
gate whose group's latest routed sink is over 3.30 ns in the repair rounds' timing (the 3.2 ns
target plus the 0.10 ns allowance above), as long as the group's earliest sink stays at or above
the chip's earliest, and then repairs the hold that this costs. In run r024 it took out three
``sg13g2_buf_2`` delay cells, which brought the north group's latest sink from 3.525 to
3.356 ns and the skew from 0.658 to 0.521 ns.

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
   * - 2.0 (r024)
     - 3.356 ns (3.368 ns in ``shift`` and ``capture``)
     - 3.523 ns (3.537 ns)

In releases 1.1 to 1.3 the latest sink is the alley register
``u_core.u_band_south.capture[0][95]``, and in release 2.0 the north band's capture register
``capture[0][346]`` (the input FIFO's ``memory[5][10]`` in ``shift``). Releases 1.2 and 2.0 meet
the limit by this rule, although their derated figures are over 3.5 ns (review row R9).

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
formatter, but not the BIST controller and the BIST stages of the bands, with the
FIFO output read and dropped meanwhile; its minimum of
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
mismatch sets its ``BIST_FAIL`` bit. The band's BIST capture and compare stages
are reset with the controller by the ``clk`` reset, so the soft pipeline reset
neither stops nor hides a run. A start waits until the pipeline is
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
     - 4.5 ns max, 1.0 ns min against ``in_clk`` at its pin, through the beat assembly to the
       FIFO write and the beat registers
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

Layout revisions
----------------

Release 2.0 is built by ``make`` from ``rtl/``, which holds the changes of releases 1.2 and 1.3.
It differs from release 1.3 in three places:

- The input unit assembles the beats straight from the pad inputs, so a sample enters the FIFO,
  or is counted as lost, at the rising edge of ``in_clk`` that carries its second beat. Release
  1.3 registers the pad inputs first, and a sample waits for one more edge.
- The bands' BIST capture and compare stages are reset by the ``clk`` reset. In release 1.3 the
  pipeline reset holds them, so ``PIPELINE_RESET`` hides the mismatches of a BIST run.
- The ``A_BIST_EN`` assertion samples ``clk`` instead of the gated macro clock (`Clocks and clock
  gating`_).

``REVISION`` reads 0x0200. Releases 1.2 (0x0102) and 1.3 (0x0103) were ECOs of release 1.1's
layout, a functional one with spare cells and a metal-only one. Their patches are in ``eco/``
and their stages in ``flow/eco_change.mk`` and ``flow/metal_eco.mk``, with the plan of each in
this document as it stands at commit c7ab8b6, where ``make signoff`` builds all three releases.
Release 2.0 has no spare cells. Its revision ties are kept in pairs as in release 1.2: each bit's
tie cell (``u_drive``) has a tie of the other value (``u_other``) beside it on the same row with
its output open, so that a metal-only change can move the bit. ``flow/scripts/floorplan_pre.tcl``
keeps the pairs through the floorplan's dead logic sweep and tie repair, and
``flow/scripts/detail_place_post.tcl`` sets each open tie beside its driver after detailed
placement and fixes both.
