Newburgh-RFP interface
======================

Newburgh-RFP takes the 16-bit nondestructive reads of one subarray of up to
4,096 pixels from the readout ASIC, fits each pixel's slope up the ramp, and
returns one 48-bit record per pixel after the last read of the ramp. You
configure it over SPI. This page gives everything that is seen at the pins
and in the registers. The arithmetic behind the record is in
:doc:`specification`.

Pins
----

All signal pads are 3.3 V I/O cells of the kit. Outputs use the 16 mA output
cell. Inputs are sampled on the rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1

   * - pin
     - side
     - direction
     - clock
     - function
   * - ``clk``
     - north
     - in
     -
     - core clock, 100 MHz in operation and BIST, 20 MHz in scan shift
   * - ``in_clk``
     - west
     - in
     -
     - forwarded 100 MHz clock of the readout ASIC, any phase to ``clk``
   * - ``in_data[7:0]``
     - west
     - in
     - ``in_clk``
     - one byte of a sample; scan inputs ``in_data[3:0]`` in test mode
   * - ``in_valid``
     - west
     - in
     - ``in_clk``
     - the byte on ``in_data`` is a beat of a sample
   * - ``in_frame``
     - west
     - in
     - ``in_clk``
     - this beat is the first beat of pixel 0 of a frame
   * - ``in_ramp``
     - west
     - in
     - ``in_clk``
     - this beat is the first beat of pixel 0 of read 0 of a ramp
   * - ``out_clk``
     - east
     - out
     -
     - ``clk`` forwarded
   * - ``out_data[23:0]``
     - east
     - out
     - ``out_clk``
     - one word of a record; scan outputs ``out_data[3:0]`` in test mode
   * - ``out_valid``
     - east
     - out
     - ``out_clk``
     - ``out_data`` holds a record word
   * - ``out_first``
     - east
     - out
     - ``out_clk``
     - ``out_data`` holds word 0 of a record
   * - ``spi_sck``
     - south
     - in
     -
     - SPI clock, 20 MHz at most, low between transfers
   * - ``spi_csn``
     - south
     - in
     - ``spi_sck``
     - SPI select, low during a transfer
   * - ``spi_mosi``
     - south
     - in
     - ``spi_sck``
     - SPI data in
   * - ``spi_miso``
     - south
     - out
     - ``spi_sck``
     - SPI data out, low when not driven by a read
   * - ``rst_n``
     - south
     - in
     -
     - chip reset, low active, asynchronous
   * - ``test_mode``
     - south
     - in
     -
     - scan test mode, static in operation
   * - ``scan_en``
     - south
     - in
     -
     - scan shift enable, static in operation

The supply pads are six VDD and six VSS for the core, and IOVDD and IOVSS
pairs on the north, east and west sides. The pad order is given in
:doc:`integration`.

Input port
----------

A sample is two beats, that is two rising edges of ``in_clk`` with
``in_valid`` high. The first beat carries sample bits 15 to 8 and the second
bits 7 to 0. Beats with ``in_valid`` low are ignored, so the two beats of a
sample need not be on consecutive edges. A beat with ``in_frame`` or
``in_ramp`` high is always the first beat of a sample, so the beat phase
aligns itself at every frame start. ``in_frame`` and ``in_ramp`` are read only
on a first beat. ``in_ramp`` implies ``in_frame``.

Within a frame the pixels arrive in index order, from pixel 0 to pixel
``PIXELS`` - 1. A ramp is ``READS`` frames, read 0 to read ``READS`` - 1.
At the full rate of 50 Msample/s, ``in_valid`` stays high and a sample arrives
every second edge of ``in_clk``. This matches the processing rate exactly, so
the stream may run without gaps for ever.

After the input reset ends (chip reset, or the soft input reset), beats are
ignored until the first beat with ``in_frame`` or ``in_ramp`` high.

Samples pass an 8-entry FIFO into the ``clk`` domain. A sample enters the FIFO
at the rising edge of ``in_clk`` that carries its second beat, so ``in_clk`` may
stop right after that edge. A sample that completes while the FIFO is full is
lost. The loss is marked on the next sample that enters the FIFO, and the ramp
in progress is abandoned (see `Ramp acceptance`_) when that sample arrives, so
``STATUS`` bit 1 stays set until then. ``LOST`` counts every lost sample.

``clk`` and ``in_clk`` come from one oscillator, so samples are lost only when
``clk`` stops or runs slow. ``clk`` may stop while samples arrive. The FIFO then
fills, later samples are lost, and ``LOST`` counts the samples lost in one stop
of ``clk`` modulo 8.

Ramp acceptance
---------------

The chip accepts a ramp from its ``in_ramp`` sample on. It abandons the ramp,
and drops every sample until the next ``in_ramp`` sample, after any of these
events:

- the chip reset, the soft input reset or the soft pipeline reset,
- a BIST run,
- a lost sample (FIFO overflow),
- a frame error.

A frame error is counted in ``FRAME_ERRORS`` for each of these cases:

.. list-table::
   :header-rows: 1

   * - case
     - what the chip does with the sample
   * - early ``in_frame``: a frame start before pixel ``PIXELS`` - 1 of the
       previous frame, within an accepted ramp
     - dropped, ramp abandoned
   * - late ``in_frame``: a sample after pixel ``PIXELS`` - 1 without a frame
       start, within an accepted ramp
     - dropped, ramp abandoned
   * - late ``in_ramp``: a frame start after read ``READS`` - 1 that is not a
       ramp start, within an accepted ramp
     - dropped, ramp abandoned
   * - early ``in_ramp``: a ramp start before the last sample (pixel
       ``PIXELS`` - 1 of read ``READS`` - 1) of an accepted ramp
     - accepted as the start of a new ramp, unless the next row applies
   * - a sample whose pixel is still in the update pipeline, that is a frame
       or ramp start that reaches issue while pixel 0 was issued in one of the
       last three issue slots (six cycles of ``clk``)
     - dropped, ramp abandoned, and nothing is accepted until the next
       ``in_ramp`` sample; a ramp start counts this error also while no ramp
       is accepted

A sample counts at most one frame error, even where several cases apply. An
abandoned ramp sends no further records. Records already in the pipeline
are sent. Apart from the ramp start of the last row, dropped samples of a ramp
that is not accepted are not errors.

Output port
-----------

A record is two words on consecutive rising edges of ``out_clk``, each with
``out_valid`` high. Word 0 carries ``out_first`` high. Records leave in pixel
order, one for every pixel of an accepted ramp, at a fixed delay after its
last-read sample enters the pipeline. At the full input rate the port carries a
record every two cycles without a gap. ``out_valid`` is low between records,
and ``out_data`` is then 0.

.. list-table::
   :header-rows: 1

   * - bits of the record
     - word
     - field
     - format
   * - 47 to 23
     - 0 (bits 23 to 0 are record bits 47 to 24)
     - ``pool_num``
     - two's complement, 3 fraction bits
   * - 22 to 7
     - 0 and 1
     - ``pool_den``
     - unsigned integer
   * - 6 to 2
     - 1
     - ``jumps``
     - unsigned, saturates at 31
   * - 1
     - 1
     - ``saturated``
     - a read reached ``SATURATION``
   * - 0
     - 1
     - ``saturated_first``
     - read 0 reached ``SATURATION``

Word 0 is record bits 47 to 24 and word 1 is record bits 23 to 0. The slope in
DN per read is ``pool_num`` x ``READS`` / (8 x ``pool_den``). A pixel with
``pool_den`` of 0 has no segment of two or more reads and no slope.

SPI
---

The SPI slave uses clock polarity 0. ``spi_sck`` idles low. A transfer is
exactly 32 rising edges of ``spi_sck`` while ``spi_csn`` is low. The chip
samples ``spi_mosi`` on every rising edge, and changes ``spi_miso`` just after
a rising edge, so that you sample ``spi_miso`` on the next rising edge.

.. list-table::
   :header-rows: 1

   * - rising edges
     - ``spi_mosi``
     - ``spi_miso``
   * - 0
     - 1 for a write, 0 for a read
     - 0
   * - 1 to 7
     - register address, bit 6 first
     - 0
   * - 8 to 15
     - ignored
     - 0
   * - 16 to 31
     - write data, bit 15 first (ignored on a read)
     - read data, bit 15 first, on a read; 0 on a write

The read data are the register's value about 40 ns after edge 7. A write
takes effect within 60 ns after edge 31. A transfer that ends with fewer than
32 edges does nothing, except a read of ``FRAME_ERRORS`` or ``LOST`` that has
reached edge 7 (see `Error counters`_). Edges after the 32nd are ignored. ``spi_csn`` must
be high for at least 100 ns between transfers, and the first rising edge must
come at least 25 ns after ``spi_csn`` falls. ``spi_sck`` must stay high for at
least 20 ns and low for at least 20 ns in every period.

Make every transfer while ``clk`` runs. A transfer made with ``clk`` stopped has
no defined result.

Registers
---------

Addresses are 7 bits and registers are 16 bits. Reserved bits read as 0, and
writes to them and to read-only registers are ignored. Unused addresses read
as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - read
     - 0x4E52
     - design identifier
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0x0000
     - bit 0 ``INPUT_RESET``, bit 1 ``PIPELINE_RESET``; each holds its soft
       reset while it is 1
   * - 0x02
     - ``COMMIT``
     - read, write
     - 0x0000
     - writing bit 0 as 1 commits the settings, and writing 0 has no effect;
       bit 0 reads 1 while a commit waits for the next ramp
   * - 0x03
     - ``READS``
     - read, write
     - ``MAX_READS``
     - reads per ramp, bits 6 to 0
   * - 0x04
     - ``PIXELS``
     - read, write
     - 4096
     - pixels per frame, bits 12 to 2 (bits 1 and 0 read 0)
   * - 0x05
     - ``SATURATION``
     - read, write
     - 0xFFFF
     - saturation level in DN
   * - 0x06
     - ``RN``
     - read, write
     - 0xFFFF
     - read-noise threshold term, DN squared
   * - 0x07
     - ``SN``
     - read, write
     - 0x0000
     - shot-noise threshold term, DN, 8 fraction bits
   * - 0x08
     - ``VG``
     - read, write
     - 0x0000
     - weight of the segment-variance threshold, 8 fraction bits; 0 turns it
       off
   * - 0x09
     - ``STATUS``
     - read
     - 0x0000
     - bit 0 commit waiting, bit 1 ramp accepted (set by an accepted ramp start,
       cleared by any event that abandons the ramp, still set after the ramp
       completes), bit 2 BIST running, bit 3 BIST done, bit 4 BIST passed
       (bits 3 and 4 are cleared when a run starts)
   * - 0x0A
     - ``FRAME_ERRORS``
     - read clears, writes ignored
     - 0x0000
     - frame errors, saturating at 0xFFFF
   * - 0x0B
     - ``LOST``
     - read clears, writes ignored
     - 0x0000
     - samples lost to a full FIFO, saturating at 0xFFFF
   * - 0x0C
     - ``BIST``
     - write
     - 0x0000
     - writing bit 0 as 1 starts a BIST run; reads 0
   * - 0x0D
     - ``BIST_FAIL``
     - read
     - 0x0000
     - bit 3b + c is set when the macro of bank b, column c failed its last
       BIST run
   * - 0x0E
     - ``OPTIONS``
     - read, write
     - 0x0000
     - bit 0 ``JUMP_OFF``: while the working set's bit is 1, no jump is
       flagged
   * - 0x0F
     - ``REVISION``
     - read
     - 0x0200
     - layout revision, bits 15 to 8 major and bits 7 to 0 minor

This page describes release 2.0, which reads 0x0200 in ``REVISION``. Read
``REVISION`` to tell an older chip apart:

.. list-table::
   :header-rows: 1

   * - ``REVISION``
     - release
     - differences from this page
   * - 0x0000
     - 1.1 or older
     - no ``OPTIONS`` or ``REVISION`` (0x0E and 0x0F read 0 as unused
       addresses); ``FRAME_ERRORS`` and ``LOST`` as in release 1.2
   * - 0x0102
     - 1.2
     - a read leaves ``FRAME_ERRORS`` and ``LOST`` as they are, and a write to
       either clears it at the end of the write, a clear in the cycle of an
       increment winning
   * - 0x0103
     - 1.3
     - as this page, except the two cases below
   * - 0x0200
     - 2.0
     - this page

In releases 1.3 and older a sample enters the FIFO one rising edge of
``in_clk`` after its second beat, so the last sample before ``in_clk`` stops
waits for the next edge. ``PIPELINE_RESET`` held or set during a BIST run stops
the compare of the reads made meanwhile, and a faulty macro can then pass.

Error counters
~~~~~~~~~~~~~~

``FRAME_ERRORS`` counts frame errors (see `Ramp acceptance`_) and ``LOST``
counts lost samples. A frame error or a lost sample is counted within 200 ns of the second beat of
its sample. A saturated counter counts no further event until it is cleared.

A read clears the counter that it reads. The chip captures the read data in one
``clk`` cycle, about 40 ns after edge 7 of the read, and the counter restarts in that same cycle.
An event in that cycle is not in the value that you read, and it leaves the counter at 1, so
your next read returns it. Below saturation the counts that you read therefore add up to the
events. Writes to 0x0A and 0x0B are ignored, so a host written for release 1.2, which reads
a counter and then writes it to clear it, loses no count. A read that stops after
edge 7 but before edge 32 still clears the counter, and its count is lost, so always complete
the 32 edges of a counter read.

Settings
~~~~~~~~

``READS``, ``PIXELS``, ``SATURATION``, ``RN``, ``SN``, ``VG`` and ``OPTIONS``
are settings. A write changes only the value that you read back. Writing
``COMMIT`` bit 0 as 1 copies all of them into the working set at the next ``in_ramp`` sample that is
accepted, and that sample is the first to use them. Samples that entered the
pipeline before it keep the old set to the end of the pipeline. A setting
written after the commit and before that ramp start joins the same commit. On
commit, ``READS`` below 2 is taken as 2 and above ``MAX_READS`` as
``MAX_READS``, and ``PIXELS`` below 8 is taken as 8 and above 4096 as 4096. The reset values form the
first working set.

Calibration ramps
~~~~~~~~~~~~~~~~~

Darks and flats are fitted without the jump test, because bright flats show
false jumps that bias the gain estimate. Set ``OPTIONS`` bit 0 (``JUMP_OFF``)
and commit it before the calibration ramp. While the working set's
``JUMP_OFF`` is 1 the jump test never flags a jump, so each pixel's record
holds at most one segment and its ``jumps`` field is 0. A pixel whose read 0
or read 1 saturates has no segment, as with the jump test on. Every other case of the state
update is unchanged, and a saturated read still folds the segment and ends
the pixel's fit. Clear the bit and commit again before science ramps. The soft resets keep the
working set and a waiting commit, so ``JUMP_OFF`` stays in force across them.

Soft resets
~~~~~~~~~~~

Write ``CONTROL`` once to set a reset bit and again to clear it. Two
consecutive SPI transfers always hold a reset longer than its minimum length.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a setting written while samples stream, mid-ramp
     - no effect on processing until a commit and the next ramp start
   * - a commit while a commit is waiting
     - the same commit, with the settings as they are at the ramp start
   * - BIST started with samples in flight
     - samples in the pipeline finish and their records are sent; later
       samples are dropped; the run starts once the pipeline is empty; the
       ramp is abandoned
   * - BIST started during a BIST run, its last cycle included
     - ignored
   * - ``PIPELINE_RESET`` held, set or cleared during a BIST run
     - no effect on the run, whose result is that of a run without it (with
       B2.1 failing, ``STATUS`` 0x0008 and ``BIST_FAIL`` 0x0080 after it)
   * - ``rst_n`` during a BIST run
     - the run stops, and ``STATUS`` bits 2 to 4 read 0; ``A_BIST_EN`` falls at
       once, also in the cycle after a BIST operation, which leaves the word of
       that operation undefined, and the next ramp initializes every pixel
       that it uses
   * - a soft reset during an SPI transfer
     - the transfer completes; soft resets never touch the SPI slave or the
       registers
   * - ``INPUT_RESET`` and ``PIPELINE_RESET`` together
     - each acts as alone; issue restarts when both have ended
   * - a commit and a ramp start in the same cycle
     - the commit applies from the next ramp start
   * - a read of ``FRAME_ERRORS`` or ``LOST`` in the cycle of an increment
     - the read returns the count before the increment, and the counter restarts at 1
   * - a read of ``FRAME_ERRORS`` or ``LOST`` at 0xFFFF in the cycle of an
       increment
     - the read returns 0xFFFF, and the counter restarts at 1
   * - a write to ``FRAME_ERRORS`` or ``LOST``
     - ignored, and the count is kept
   * - ``OPTIONS`` written mid-ramp
     - the ramp in progress keeps its ``JUMP_OFF`` to its last read; the new
       value applies after a commit, from the next ramp start
   * - a commit that changes ``JUMP_OFF`` while a commit waits
     - one commit, which takes ``OPTIONS`` as written before the ramp start
       that takes it; samples already in the pipeline keep the old value
   * - a write to ``REVISION``
     - ignored, and ``REVISION`` still reads 0x0200
   * - a setting written in the cycle of the ramp start that takes a waiting
       commit
     - the working set takes the value from before the write; the new value
       waits for the next commit

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - what the other domains see meanwhile
     - minimum length
     - first access after it
   * - ``rst_n`` low
     - everything but the SRAM contents: the SPI slave at once, the
       ``clk`` and ``in_clk`` domains at once, released through a
       synchronizer of each clock
     - nothing else runs
     - 40 ns, and 3 periods of ``in_clk`` if it runs, with ``spi_csn``
       high
     - the input port takes a beat from the third rising edge of ``in_clk``
       after ``rst_n`` rises, and the SPI slave takes a transfer whose
       ``spi_csn`` falls after ``rst_n`` rises
   * - ``INPUT_RESET``
     - beat assembly, the FIFO (both pointers and their synchronizers, each
       side through its own reset synchronizer)
     - the pipeline issues nothing; the ramp is abandoned
     - 3 periods of ``in_clk`` plus 3 periods of ``clk``
     - the input port takes a beat from the third rising edge of ``in_clk``
       after the ``clk`` edge at which the write that clears the bit changes
       ``CONTROL``
   * - ``PIPELINE_RESET``
     - issue, tags, the update pipeline, segment close and the result
       formatter; the SRAM contents stay
     - the FIFO runs, and its output is read and dropped; the ramp is
       abandoned; a record being sent is cut off at once, so a word 0
       without its word 1 must be discarded
     - 12 periods of ``clk``
     - issue takes a sample at the FIFO's head from the third rising edge of
       ``clk`` after the one at which the write that clears the bit changes
       ``CONTROL``

An edge of ``in_clk`` that comes within a flop's recovery time of the reset's
release may not count, so the input port can take its first beat one edge
later. No port takes a transfer while the logic behind it is in reset. The first
sample after any reset that is accepted is an ``in_ramp`` sample. ``in_clk``
may stop at any time; the FIFO then stays empty.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - what runs
   * - ``func``
     - 0
     - 0
     - 100 MHz
     - operation
   * - ``bist``
     - 0
     - 0
     - 100 MHz
     - operation with a BIST run in progress
   * - ``shift``
     - 1
     - 1
     - 20 MHz
     - scan shift of four chains from ``in_data[3:0]`` to ``out_data[3:0]``

In test mode every register is clocked from ``clk``, the asynchronous resets
come from ``rst_n`` directly, every clock gate is open while ``scan_en`` is
high, and the SRAM enables are held low. With ``scan_en`` low in test mode the chip
captures as in operation, without its SRAMs, and ``out_data[3:0]`` carry the
scan outputs. The SPI slave is clocked from ``clk`` in test mode, so write the
settings before you raise ``test_mode``, and change ``test_mode`` only while
the chip is idle. Hold ``spi_mosi`` low in test mode. The SPI frame is then reset by ``rst_n``
alone, and a slave clocked from ``clk`` starts a transfer of its own from ``spi_mosi``, which
is a harmless read of 0x00 while ``spi_mosi`` is low.
