r004: simultaneous switching of the east outputs
================================================

All 24 ``out_data`` bits can fall at the same edge between two record words. A hand estimate put
the I/O ground bounce at about 1 V through the east IOVSS pad alone, or about 0.5 V if the current
spreads over all three IOVSS pads, while static timing takes the I/O supply as quiet. This run
simulates the east outputs with the transistor netlist of the kit's output cells
(``libs.ref/sg13g2_io/spice/sg13g2_io.spi``) and the kit's device models in ngspice 45.

You run it with ``python3 scripts/sso/run_sso.py``. It writes one deck per case and corner from
``scripts/sso/sso.cir.in`` into ``build/sso/``, copies the kit's ``.spiceinit`` beside each deck,
runs at most three decks at once with one thread each, and prints the table below. It exits
non-zero when ngspice fails or times out, or when a measurement is missing.

Model
-----

The switching outputs rise together at 2 ns and fall together 10 ns later. Two quiet outputs of
the same cell stay low and high. The quiet high output stands for ``out_valid``, which stays high
across the two words, and the quiet low output shows the ground bounce that a receiver sees.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - output cell
     - ``sg13g2_IOPadOut30mA``, ``16mA`` or ``4mA``, core input edge 100 ps
   * - signal path
     - 2 nH and 0.1 ohm of bond wire and package, a 50 ohm, 100 ps board trace (5 nH with 1 pF
       at each end), 8 pF load
   * - supply pads
     - each IOVSS and IOVDD pad fed from the ideal board supply through 2 nH and 0.1 ohm, with the
       kit's ``sg13g2_IOPadIOVss`` and ``sg13g2_IOPadIOVdd`` (rail clamp) cells at the pad
   * - I/O rails
     - one IOVSS net and one IOVDD net, on which every output sits, joined to each pad through
       that pad's length of ring rail
   * - core supply
     - ideal
   * - slow corner
     - ``mos_ss``, ``res_wcs``, 1.08 V core, 3.0 V I/O, 125 C
   * - fast corner
     - ``mos_ff``, ``res_bcs``, 1.32 V core, 3.6 V I/O, -40 C

The ring rail resistance comes from the pin shapes of ``sg13g2_Filler200`` in the kit's LEF and
the sheet resistances of the kit's technology LEF. IOVSS is 59 um wide on Metal3, Metal4, Metal5
and TopMetal1 and 50 um on TopMetal2, which gives 0.125 ohm/mm. IOVDD is 51 um and 45 um wide,
which gives 0.1425 ohm/mm. The lengths are taken along a ring line 160 um inside the die edge,
from the pad positions in the integration notes, the shorter way round.

.. list-table::
   :header-rows: 1

   * - case
     - IOVSS pads, ring rail to the east outputs
     - IOVDD pads, ring rail to the east outputs
   * - plan (three pairs round the ring)
     - east 0, north 3.1 mm (0.39 ohm), west 5.1 mm (0.64 ohm)
     - east 0, north 2.1 mm (0.30 ohm), west 4.9 mm (0.70 ohm)
   * - interleaved (all three pairs among the east outputs)
     - 0, 0, 0
     - 0, 0, 0

TODO_SCALING

ngspice 45 stops with "Timestep too small" about 2 ns after the first rising edge of every output
cell, in every corner and for every drive strength, even for one cell with ideal supplies. The
trouble node is the internal node of the kit's ``darea`` diode in the antenna diode on the clamp
gate (``xnclamp.xdgate``). The model gives this n+ diode a transit time of 0.7 us. The deck
therefore sets it to 0 with ``altermod darea tt=0`` before the run. That removes only the stored
charge of forward-biased n+ diodes, and the pad diodes stay within 0.3 V of the rails in every
case (``pad_under`` and ``pad_over`` in the logs).

Results
-------

TODO_RESULTS

Meaning for the pad plan
------------------------

TODO_MEANING

Not checked
-----------

- The rail resistance between each output and its nearest supply pad. All outputs sit on one
  rail node, so the outputs farthest from the east pair (up to 1.8 mm away, 0.23 ohm) are not
  worse than the rest here.
- Rail-to-rail capacitance of the rest of the ring (the other 38 pad cells, fillers and wells) and
  the substrate path from IOVSS to the core ground. Both would lower the short spike on the ring.
- ``out_valid`` and ``out_first`` switching with the data, which adds two outputs (8%).
- The shape of the ``out_clk`` edge at the receiver while the data fall, beyond its delay. A dip
  back through the receiver threshold would clock the receiver twice.
- The typical corner, the ``shift`` mode and a real package model. The 2 nH per bond wire is an
  assumption, and the figures scale roughly with it.
- Static timing with the 16 mA cell's Liberty. Only the delays in the table were compared.
