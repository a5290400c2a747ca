r019: release 1.2 ECO, trial
============================

The first build of the release 1.2 ECO stages (``flow/eco_change.mk``) ran in a clone whose
build folder held run r018's release 1.1 database, with the stamps of release 1.1's stages
renewed so that only the ECO stages ran. Its flow files were those of commit b2c68a1.
``signoff run signoff/newburgh_eco.toml``
then ran every group but the decks, the bench, coverage, mutants and record.

Cone copy and edit
------------------

The cone comparison of the two syntheses found the change where the RTL patch put it::

    eco cones: 102 buffers left out
    eco cones: 20 endpoints changed or new, 35 new leaf cells, 212 gates to copy
    eco: 294 cells without a load in the release
    eco: 121 gates swept without a load
    eco: 41 spare groups of 9 cells for 35450 logic cells: {update 28} {band_south 5} {input_output 1} {band_north 5} {registers_spi 2}
    eco_edit: 883 cells new, resized or moved, 705 nets changed, 705 nets to route

The release register ``u_core.u_update.variance_part5[0][10]`` is not in the patched netlist,
because synthesis found that no output depends on it this time. It stays in the layout, and
``equiv`` passed with it.

A first edit, without the buffers that the copied gates now take on each release net they read,
left the ``read_hold`` paths at -0.646 ns of setup: the copied read mux hung unbuffered on the
SPI address registers' nets. A first repair round that held every release cell stopped at
once, because the resizer cannot buffer ahead of a held pin (RSZ-3006). The edit now gives each
release net one buffer (``eco_tap_*``) that feeds the copied gates, and the repair round holds
every release net and every release cell but the 20 registers that the copied cones drive.
Before that round the worst slack read +0.305 ns setup and +0.027 ns hold, and it added 17
buffers for 9 fanout misses.

Sign-off
--------

Every group that ran passed but two::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        78 of 78 items passed
    FAIL  grid         10 of 11 items passed
            fail pins: 1048 supply pins are on no net of their kind (global_connect ties cells that were added late)
    FAIL  electrical   25 of 37 items passed
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_3_5__f_clock_free_tap10_register_clk/X 9 (at most 8), place15076/X 9 (at most 8)

The 1,048 pins are the supplies of the 369 spares, their 123 tie cells and the 32 revision
ties, which the edit had set ``dont_touch`` before ``global_connect``, which skips such cells.
The fanout misses are a leaf clock net that the new flop ``jump_off3`` took to 9 loads, and a
release net that a tap buffer took to 9. Commit ad1e577 sets ``dont_touch`` after
``global_connect``, takes each new flop's clock from the first register of its clock gate whose
clock, reset and scan-enable nets have room, and takes a tap from ahead of the release's
buffers where the net is full.

.. list-table::
   :header-rows: 1

   * - figure
     - r018 (release 1.1)
     - r019 (trial)
   * - setup, slow corner
     - +0.409 ns
     - +0.305 ns
   * - hold, fast corner
     - +0.049 ns
     - +0.027 ns
   * - clock skew as sign-off measures it
     - 1.724 ns
     - 1.723 ns
   * - cell area
     - 716,808 um²
     - 725,550 um²
   * - utilization (sign-off)
     - 51.80%
     - 51.92%
   * - power, full load
     - 69.39 mW
     - 69.41 mW
   * - cells added, removed, resized, moved
     -
     - 884, 121, 0, 0
   * - nets rerouted
     -
     - 1,106

The own checks that need no sign-off folder passed on the trial database: the reset check, the
scan flush (369 spares left out, four chains of 956), BIST on the final netlist, the floorplan
(51.9%), the clock gating (97.4%), the revision ties (16 of 16 pairs side by side) and the
signal layers. Stage times at 6 threads: edit 734 s, repair 316 s, final 247 s.

Not run on the trial: the decks, the bench, coverage, mutants, the own clock tree check and the
power ratios.
