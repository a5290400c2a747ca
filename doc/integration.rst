Integration notes
=================

Newburgh-RFP is a square, core-limited die of 3,460 um with a core of 2,740 um, a ring of 65 I/O
cells of the kit, and a seal ring. The pins and registers are described in :doc:`interface`.
This page gives what you need to place the part on a board or in a package.

Pad order
---------

Pad centres are in um from the die origin. The north and south rows run west to east, the east
and west rows south to north. Every supply pad has at least 6 um of I/O filler to its
neighbours.

.. list-table::
   :header-rows: 1

   * - side
     - order
   * - north
     - VDD (700), ``clk`` (1272, above the west alley), VSS (1700), IOVDD (2150), IOVSS (2236),
       VDD (2750)
   * - east
     - from 397 at an 86 um pitch: ``out_data[0]`` to ``[4]``, VSS, ``out_data[5]`` to
       ``[8]``, IOVSS, ``out_data[9]`` to ``[11]``, ``out_valid``, ``out_clk``,
       ``out_first``, VDD, ``out_data[12]`` to ``[16]``, IOVDD, ``out_data[17]`` to ``[20]``,
       VSS, ``out_data[21]`` to ``[23]``
   * - south
     - VDD (700), VSS (1250), then ``spi_sck``, ``spi_csn``, ``spi_mosi``, ``spi_miso``,
       ``rst_n``, ``test_mode``, ``scan_en`` from 1929 to 2445 (below the east alley), VDD
       (2750)
   * - west
     - VSS (600), IOVSS (1000), then ``in_data[0]`` to ``[3]``, ``in_valid``, ``in_clk``, VDD,
       ``in_frame``, ``in_ramp``, ``in_data[4]`` to ``[7]`` from 1214 to 2246, IOVDD (2450),
       VSS (2850)

The core supply is 1.2 V on six VDD and six VSS pads, and the I/O supply 3.3 V on three IOVDD and
three IOVSS pads, joined all round the ring. Outputs use the kit's 16 mA output cell.

Board timing
------------

.. list-table::
   :header-rows: 1

   * - interface
     - reference
     - budget at the pins
   * - ``in_data``, ``in_valid``, ``in_frame``, ``in_ramp``
     - rising edge of ``in_clk``
     - valid from 4.5 ns after the edge to 1.0 ns after the next
   * - ``out_data``, ``out_valid``, ``out_first``
     - rising edge of ``out_clk``, 8 pF load
     - valid from 4.0 ns before the next edge until the next edge
   * - ``spi_mosi``, ``spi_csn``
     - rising edge of ``spi_sck``
     - stable from 20 ns after the edge to the next edge
   * - ``spi_miso``
     - rising edge of ``spi_sck``
     - valid 22 ns after the edge that launches it, sampled at the next

``clk`` and ``in_clk`` come from the same board oscillator at 100 MHz, so the input FIFO neither
fills nor empties in a continuous stream. Their phase is free.

Bring-up
--------

1. Hold ``rst_n`` low for at least 40 ns with ``clk`` running and ``spi_csn`` high, with
   ``test_mode`` and ``scan_en`` low.
2. Write the settings (``READS``, ``PIXELS``, ``SATURATION``, ``RN``, ``SN``, ``VG``), then
   ``COMMIT`` bit 0.
3. Optionally start a BIST run (``BIST`` bit 0) and wait for ``STATUS`` bit 3, then read
   ``STATUS`` bit 4 and ``BIST_FAIL``.
4. Start the stream with an ``in_ramp`` sample. Records of the first ramp appear after its last
   read.

Simultaneous switching
----------------------

All 24 data outputs can fall at the same edge between two record words. Every output therefore
uses the 16 mA output cell, since the 30 mA cell lifts a quiet output held low to 0.83 V at the
fast corner, above the specification's limit. A simulation of the output cells with 2 nH of bond
wire on every supply pad (run r004) gives the figures below for 8 pF loads.

.. list-table::
   :header-rows: 1

   * - output cell
     - quiet low output at the receiver, fast corner
     - peak I/O ground current, fast corner
     - output delay, slow corner, rise / fall
     - edge at the load, 10 to 90%, slow corner, rise / fall
   * - 16 mA (used)
     - 0.48 V
     - 0.55 A
     - 4.06 / 3.79 ns
     - 3.58 / 3.38 ns
   * - 30 mA
     - 0.83 V
     - 0.87 A
     - 3.93 / 3.74 ns
     - 2.27 / 2.39 ns

``out_clk`` sits on the same cell and rails as the data, so its delay tracks theirs. Keep every
I/O supply bond wire at 2 nH or less, because the noise scales with it.
