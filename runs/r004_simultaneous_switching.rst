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

A deck with all 24 switching outputs reached the script's 30 minute time-out at the fast corner
without finishing, where a deck with 8 outputs takes about 75 seconds. The tables therefore come
from 8 switching outputs (``--outputs 8``, the default) with every supply bond wire and ring rail
at three times its inductance and resistance. Each supply path then carries a third of the full
current through three times the impedance, so the rails move as in the full chip. At the fast
corner, before the ``out_clk`` output was added, the deck gave 0.970 V of ground peak and 0.837 V
of quiet glitch with 6 outputs (four times the impedance), and 0.981 V and 0.841 V with 8 outputs.
The result hardly depends on the number simulated, but it has not been compared with a finished
24-output deck. The quiet outputs, the ``out_clk`` output and the supply pad cells are not scaled,
so their share of the rails is three times too large. The case with one output has one data
output and ``out_clk`` on the full supply.

ngspice 45 stops with "Timestep too small" about 2 ns after the first rising edge of every output
cell, in every corner and for every drive strength, even for one cell with ideal supplies. The
trouble node is the internal node of the kit's ``darea`` diode in the antenna diode on the clamp
gate (``xnclamp.xdgate``). The model gives this n+ diode a transit time of 0.7 us. The deck
therefore sets it to 0 with ``altermod darea tt=0`` before the run. That removes only the stored
charge of forward-biased n+ diodes, and the pad diodes stay within 0.3 V of the rails in every
case (``pad_under`` and ``pad_over`` in the logs).

Results
-------

The figures below are what ``run_sso.py`` printed in its last run, rounded. Ground and supply
are the IOVSS and IOVDD rail node against the board, and the supply droop is the I/O voltage less
the lowest IOVDD. The quiet outputs and the switching load are read at the 8 pF load. The current
is the peak through all IOVSS bond wires together, scaled back to 24 outputs.

.. list-table::
   :header-rows: 1

   * - case
     - corner
     - I/O ground on the ring (V)
     - I/O supply droop (V)
     - quiet low output at the receiver (V)
     - quiet high output dip (V)
     - switching load, lowest (V)
     - IOVSS current (A)
   * - plan, 30 mA
     - fast
     - +0.91 / -0.74
     - 0.63
     - +0.83 / -0.86
     - 0.66
     - -0.92
     - 0.87
   * - plan, 30 mA
     - slow
     - +0.28 / -0.15
     - 0.19
     - +0.20 / -0.14
     - 0.15
     - -0.11
     - 0.36
   * - interleaved, 30 mA
     - fast
     - +0.90 / -0.82
     - 0.62
     - +0.80 / -0.94
     - 0.63
     - -1.02
     - 0.90
   * - interleaved, 30 mA
     - slow
     - +0.27 / -0.17
     - 0.17
     - +0.19 / -0.16
     - 0.14
     - -0.12
     - 0.37
   * - plan, 16 mA
     - fast
     - +0.88 / -0.29
     - 0.64
     - +0.48 / -0.28
     - 0.43
     - -0.28
     - 0.55
   * - plan, 16 mA
     - slow
     - +0.28 / -0.05
     - 0.17
     - +0.10 / -0.04
     - 0.09
     - -0.01
     - 0.22
   * - plan, 4 mA
     - fast
     - +0.59 / -0.14
     - 0.38
     - +0.08 / -0.02
     - 0.07
     - -0.01
     - 0.16
   * - plan, 4 mA
     - slow
     - +0.15 / -0.05
     - 0.13
     - +0.01 / -0.00
     - 0.01
     - 0.00
     - 0.07
   * - one output, 30 mA
     - fast
     - +0.08 / -0.04
     - 0.09
     - +0.06 / -0.04
     - 0.07
     - -0.28
     - 0.04
   * - one output, 30 mA
     - slow
     - +0.01 / -0.01
     - 0.02
     - +0.01 / -0.01
     - 0.01
     - -0.01
     - 0.02

Delays run from the core input at half the core supply to the load at half the I/O supply. The
``out_clk`` column is an output of the same cell that rises with each data edge. The Liberty
column is interpolated from the kit's slow (1.08 V, 3.0 V, 125 C) and fast (1.32 V, 3.6 V, -40 C)
tables for the same cell at 0.1 ns input slew and 8 pF, which is what static timing uses. The 4 mA cell holds each level for 30 ns, because at the slow corner its edge
is longer than a cycle.

.. list-table::
   :header-rows: 1

   * - case
     - corner
     - delay, rise / fall (ns)
     - edge 10-90%, rise / fall (ns)
     - ``out_clk`` rise delay, data rising / falling (ns)
     - Liberty delay at 8 pF, rise / fall (ns)
   * - plan, 30 mA
     - fast
     - 1.92 / 1.62
     - 1.17 / 1.25
     - 1.92 / 1.66
     - 1.73 / 1.37
   * - plan, 30 mA
     - slow
     - 3.93 / 3.74
     - 2.27 / 2.39
     - 3.93 / 3.70
     - 3.90 / 3.73
   * - interleaved, 30 mA
     - fast
     - 1.90 / 1.60
     - 1.13 / 1.21
     - 1.90 / 1.66
     - 1.73 / 1.37
   * - interleaved, 30 mA
     - slow
     - 3.92 / 3.71
     - 2.22 / 2.33
     - 3.92 / 3.69
     - 3.90 / 3.73
   * - plan, 16 mA
     - fast
     - 1.90 / 1.53
     - 1.59 / 1.50
     - 1.90 / 1.63
     - 1.69 / 1.35
   * - plan, 16 mA
     - slow
     - 4.06 / 3.79
     - 3.58 / 3.38
     - 4.06 / 3.83
     - 3.93 / 3.73
   * - plan, 4 mA
     - fast
     - 3.71 / 3.52
     - 6.27 / 5.88
     - 3.71 / 3.57
     - 3.15 / 2.98
   * - plan, 4 mA
     - slow
     - 8.35 / 8.21
     - 14.0 / 13.2
     - 8.35 / 7.48
     - 7.31 / 7.28
   * - one output, 30 mA
     - fast
     - 1.74 / 1.40
     - 1.01 / 1.02
     - 1.74 / 1.72
     - 1.73 / 1.37
   * - one output, 30 mA
     - slow
     - 3.81 / 3.61
     - 2.25 / 2.35
     - 3.81 / 3.71
     - 3.90 / 3.73

The first run of the script failed as it should, with ``plan_4mA slow FAILED: missing edge_rise,
edge_fall``, because the 4 mA output had not reached 90% of the I/O supply before the next edge.
The case then got its longer hold time. A run with ``PDK_ROOT`` pointing nowhere also stops with
exit code 1.

Meaning for the pad plan
------------------------

The hand estimate was right in size. With the 30 mA cell at the fast corner, 0.87 A flows through
the IOVSS bond wires. That is more than 24 x 30 mA, because 30 mA is the cell's rated DC current,
which the fast corner exceeds on an edge. The I/O
ground on the ring peaks at 0.91 V and then rings to -0.74 V at about 300 MHz, which is the
supply inductance against the 24 loads. The rails come within 2.30 V of each other. A quiet low
output reaches 0.83 V at its receiver, above the 0.8 V input low limit of a 3.3 V CMOS receiver,
and the switching loads ring down to -0.92 V. At the slow corner all of this is a quarter to a
third as large.

Moving the pads does not help. Interleaving all three supply pairs among the east outputs changes
every peak by less than 0.1 V and makes the undershoot slightly worse. The ring rail between the
sides adds 0.3 to 0.7 ohm, while 2 nH has about 4 ohm of impedance at 300 MHz, so in the
plan the current already divides between all three IOVSS pads. The bounce is set by the total
bond wire inductance of the I/O supply and by how fast the drivers pull current.

The 16 mA cell halves the noise that a receiver sees. The quiet low glitch drops to 0.48 V, the
undershoot of the switching loads to -0.28 V and the peak current to 0.55 A, and it costs 0.13 ns of rise delay at the
slow corner (4.06 ns against 3.93 ns) and slower edges (3.6 ns against 2.3 ns). The short spike at
the start of each edge on the ring node (0.88 V) stays, because it comes in the first 0.2 ns,
before the load current peaks, and is nearly the same for every drive strength (0.59 V even with
the 4 mA cell). It is probably overstated, because the deck has no rail-to-rail capacitance beyond
the cells that it contains, and the receiver does not see it. The 4 mA cell needs 8.35 ns of
delay and 14 ns of edge at the slow corner, so it cannot run a 10 ns cycle.

For the port budget the forwarded clock matters more than the absolute delay. ``out_clk`` sits on
the same rails and switches at the same edge, so its delay moves with the data. With the data
rising, data and clock delays are equal in every case. With the data falling, the simulation at the slow
corner puts the data 0.04 ns after the clock (30 mA) or 0.04 ns before it (16 mA), where the Liberty
tables put them 0.17 ns or 0.20 ns before it. Simultaneous switching therefore takes about 0.2 ns
of the setup margin against the 4.0 ns output delay at the slow corner. At the fast corner it adds
about 0.3 ns of hold margin, because static timing has the falling data 0.36 ns ahead of the clock
and the simulation 0.04 ns ahead (30 mA), or 0.34 ns and 0.10 ns with the 16 mA cell.

The recommendation is to change the drive and keep the pad plan. Use ``sg13g2_IOPadOut16mA`` for every east
output (``out_data``, ``out_valid``, ``out_first`` and ``out_clk`` alike, so that the data and clock
pads keep tracking), and run static timing again with its Liberty. The package design should still
keep each I/O supply bond wire at 2 nH or less, because every figure here scales with it.

Not checked
-----------

- The rail resistance between each output and its nearest supply pad. All outputs sit on one
  rail node, so the outputs farthest from the east pair (up to 1.8 mm, or 0.23 ohm, away) are
  treated like the rest.
- Rail-to-rail capacitance of the rest of the ring (the other 38 pad cells, fillers and wells) and
  the substrate path from IOVSS to the core ground. Both would lower the short spike on the ring.
- ``out_valid`` and ``out_first`` switching with the data, which adds two outputs (8%).
- The shape of the ``out_clk`` edge at the slow corner. At the fast corner its rising edge
  while the data fall is monotonic through half the supply, with a shelf at 0.7 V (30 mA) or
  0.3 V (16 mA) for about 0.25 ns, so a receiver is not clocked twice.
- The typical corner, the ``shift`` mode and a real package model. The 2 nH per bond wire is an
  assumption, and the figures scale roughly with it.
- Static timing with the 16 mA cell's Liberty. Only the delays in the table were compared.
