r001: first synthesis and the choice of MAX_READS
=================================================

The whole chip was synthesized with the project's Yosys script (flat, Kogge-Stone adders, ABC
mapped for delay, leaf clock gates by ``clockgate``) at ``MAX_READS`` = 64, 48 and 32, and each
core unit was also synthesized alone with the same library to count it. The RTL was that of
commit 72711aa.

.. list-table::
   :header-rows: 1

   * - ``MAX_READS``
     - cells
     - ABC buffers
     - logic cells
     - flops
   * - 64
     - 42,352
     - 7,394
     - 34,958
     - 3,820
   * - 48
     - 43,001
     - 7,668
     - 35,333
     - 3,818
   * - 32
     - 42,344
     - 7,425
     - 34,919
     - 3,813

.. list-table::
   :header-rows: 1

   * - unit
     - cells (alone)
     - plan
   * - update pipeline with segment close
     - 24,279
     - 19,500
   * - segment close alone
     - 3,172
     - 5,500
   * - issue
     - 557
     - (in the update pipeline)
   * - bank interface, each of two bands
     - 1,221
     - 1,300
   * - input unit with FIFO
     - 650
     - 800
   * - SPI slave and registers
     - 844
     - 1,200
   * - memory BIST controller
     - 206
     - 2,500
   * - result formatter
     - 149
     - 400

The state layout is fixed at its 64-read widths, and the widths of the arithmetic grow only with
the logarithm of the ramp length, so the three sizes lie within 1.1% of each other and within
ABC's own scatter. No choice of ``MAX_READS`` comes nearer 31,000 logic cells than another, so it
stays at 64, the longest ramp, and the planned size is corrected to about 35,000 logic cells.
Most of the excess over the plan is in the update pipeline: the T2 product VG C(n) (n SQ - S1²)
of 26 by 42 bits, the 46-bit square E and the two-stage fold multiplier. The BIST controller came
out far below its estimate because the March data are one pattern bit expanded in the bands.
