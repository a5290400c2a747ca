r012: memory BIST on the final netlist
======================================

This run takes the routed netlist of run r011 (``final.v`` of its database) through a BIST run
of all twelve macros, driven the way a host drives it, over the SPI pins alone. The testbench
holds ``rst_n`` low for 100 ns with ``clk`` running at 100 MHz, reads ``ID``, writes ``BIST``
bit 0, polls ``STATUS`` until bit 3 is set and then reads ``BIST_FAIL``. ``in_clk`` stands
still, so the pipeline is empty. It counts the operations at each macro's own BIST pins as
well. You run it with ``make bist-final``, and with ``BIST_BUILD`` set to another flow folder to
take that folder's ``final.v``.

The simulator is Icarus Verilog 13.0 with the kit's standard-cell functions, flop and latch
outputs 0.1 ns after their clock, and the kit's SRAM model with ``FUNCTIONAL`` defined. It is a
zero-delay simulation, so the timing of the BIST paths rests on the sign-off timing of r011 and
not on this run.

Normal run
----------

Icarus printed these lines::

   BIST ID 4e52
   BIST START cycle 350, write ended at 3651 ns
   BIST STATUS first 0004
   BIST STATUS 0018 after 61 polls at 108876 ns
   BIST CYCLES 10403
   BIST FAIL 0000
   bist_final_top.sv:177: $finish called at 110601000 (1ps)

The first ``STATUS`` read after the start shows the run in progress (0x0004), and the last shows
it done and passed (0x0018). From edge 31 of the ``BIST`` write to edge 7 of the ``STATUS`` read
that saw it done took 10,403 cycles, which includes up to one poll of 1.7 us. At the pins of
every macro ``A_BIST_EN`` was high for 10,242 cycles and ``A_BIST_MEN`` for 10,240, which is
March C- with one idle edge on each side.

Damaged run
-----------

The second step of the target holds data bit 37 of macro B2.1 at 0. The script copies the kit's
two SRAM model files into its work folder under new module names, clears that bit in both write
statements of the copy, and names the copied module for ``u_core.u_band_south.u_even_column1.u_macro``
alone in a copy of the netlist. Icarus has no configurations, so this copy of the netlist is how
one instance gets its own model. The other eleven instances keep the kit's model.

Icarus printed ``BIST STATUS 0008 after 61 polls`` and ``BIST FAIL 0080``. The run finished
without passing, and only bit 7 (bank 2, column 1) is set, so the step passes.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - ``BIST_FAIL`` bit
     - operations
     - normal run
     - B2.1 bit 37 stuck at 0
   * - B0.0
     - ``u_band_north.u_even_column0``
     - 0
     - 10,240
     - pass
     - pass
   * - B0.1
     - ``u_band_north.u_even_column1``
     - 1
     - 10,240
     - pass
     - pass
   * - B0.2
     - ``u_band_north.u_even_column2``
     - 2
     - 10,240
     - pass
     - pass
   * - B1.0
     - ``u_band_north.u_odd_column0``
     - 3
     - 10,240
     - pass
     - pass
   * - B1.1
     - ``u_band_north.u_odd_column1``
     - 4
     - 10,240
     - pass
     - pass
   * - B1.2
     - ``u_band_north.u_odd_column2``
     - 5
     - 10,240
     - pass
     - pass
   * - B2.0
     - ``u_band_south.u_even_column0``
     - 6
     - 10,240
     - pass
     - pass
   * - B2.1
     - ``u_band_south.u_even_column1``
     - 7
     - 10,240
     - pass
     - fail
   * - B2.2
     - ``u_band_south.u_even_column2``
     - 8
     - 10,240
     - pass
     - pass
   * - B3.0
     - ``u_band_south.u_odd_column0``
     - 9
     - 10,240
     - pass
     - pass
   * - B3.1
     - ``u_band_south.u_odd_column1``
     - 10
     - 10,240
     - pass
     - pass
   * - B3.2
     - ``u_band_south.u_odd_column2``
     - 11
     - 10,240
     - pass
     - pass

Each step compiles in 3 to 4 s and simulates 110.6 us in 7 s, and the whole target takes 21 s.

First attempt
-------------

The first version started with ``rst_n`` low at time 0. No flop saw a falling reset edge, so the
SPI request toggles stayed unknown and every register read returned ``xxxx``. The testbench now
raises ``rst_n`` at time 0 and lowers it 1 ns later, before the first clock edge.

Power of the same database
--------------------------

``scripts/power_ratios.py`` now reports macro and pad power and the clock network's share for each
load, on the typical parasitics of r011. The timer put the twelve macros at 2.381 mW at full load.
It weighs each of the macro's conditional access energies by the static probability of its
condition, as if that were independent of the clock. A bank's gated clock rises only with an
access, and ``A_MEN`` is high for one cycle in four, so most reads and writes were lost. The
script now counts every edge at the macro pins in the activity window and adds the Liberty's
energy for the condition that held before it (91.8 pJ for a read, 110.9 pJ for a write).

.. list-table::
   :header-rows: 1

   * - load
     - macros as the timer weighs them (mW)
     - macros counted per access (mW)
   * - full load
     - 2.381
     - 30.946
   * - quarter rate
     - 0.182
     - 7.751
   * - idle
     - 0.010
     - 0.010

The counted figure agrees with a hand count. Each macro is read and written once every 80 ns at
full load (324 clock edges of B3.2 in the 12.96 us window), which gives 12 x (91.8 + 110.9) pJ /
80 ns = 30.4 mW before the address and data pins. The standard-cell figures and ratios are those
of r011. The full table is in the integration notes.

Not checked
-----------

- Only a stuck-at-0 data bit was injected, in one macro. Address and coupling faults were not.
- The BIST ran at the typical cell functions with zero delay, not with back-annotated delays.
- The power and static IR-drop checks of the sign-off command in r011 took the timer's macro
  figure of 2.4 mW at full load, where 30.9 mW is counted. They were not run again.
