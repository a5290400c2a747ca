r021: release 1.3 metal ECO, trial
===================================

The release 1.3 stages of ``flow/metal_eco.mk`` ran in the main checkout, whose build folder
held run r020's release 1.1 and 1.2 databases. Make was told to take those as built
(``make -o``), so only the release 1.3 stages ran. The first edit and route were those of commit
6cd2a7e, the second those of commit ac2e8d6, each in a build folder of its own
(``build/newburgh_eco13`` and ``build/newburgh_eco13b``).

Clock nets given back
---------------------

With all 37 moved clock nets given back, 109 other nets lay within spacing of their release 1.1
wires. A route of the 128 nets stopped after three passes with faults at pins of release 1.2's
new cells::

    violation type: Short         54
    violation type: Metal Spacing 21

Each fault lay on the Metal2 access of a pin beside one of 17 given-back leaf and delay nets. With
those 17 kept at release 1.2's wires, two more nets (``clknet_2_1__leaf__38059_`` and
``clock_fanout_15_clk``) left faults of the same kind. With 18 nets given back, 70 nets lay in
their way, the 89 changed nets routed with no violation in 73 s, and the final stage's clock
check passed::

    report_clock_routes: 18 of 18 restored nets have the wires of build/newburgh/final.def
    report_clock_routes: PASS every clock net that differs is listed

Sign-off of the first layout
----------------------------

``signoff run signoff/newburgh_eco13.toml`` with every group but those of the bench
(``--out build/signoff/dev13``) passed ``frozen`` (11 of 11), ``equiv``, ``rtl``, ``slack``,
``electrical``, ``clocks``, ``antenna`` and the rest, and failed two checks::

    FAIL  routing      3 of 8 items passed
            fail shorts: 3 shorts: clknet_0__38060_ to eco_tap_128_net on Metal3 at 1253.285 1475.880 um, ...
    FAIL  lvs          23 of 24 items passed
            fail shorts: 2 shorts: clknet_0__38060_ [...] with eco_tap_128_net [...] with eco_tap_127_net [...]

The routing check also listed 12 spacing faults, each between a rerouted net and a held one.
The cause was the database's wire iterator (``dbWirePathItr``), which leaves out the routers'
patches, the ``RECT`` parts of a DEF wire. ``eco_tap_127_net`` has a 570 nm patch on Metal3
that neither the edit's conflict search nor the route's obstructions held, and the new wire of
``eco_tap_128_net`` ran over it. The spacing faults came from the same cause, and from the
router keeping fewer rules to an obstruction than to a net.

Commit ac2e8d6 reads the patches from each release's DEF, keeps the wide-wire rows of the kit's
spacing tables (0.24 um from 0.39 um width on Metal2 to Metal5) in its checks, and routes the
other net of a clash in another round. The second layout gave back the same 18 nets, found 71
nets in their way, and routed 93 nets in two rounds (three added in the second). Sign-off's
``routing`` and ``antenna`` checks then passed but for the ``top_layer`` tool row::

    FAIL  routing      5 of 6 items passed, 160 s
            fail top_layer: 47 nets above Metal5: clk on TopMetal2 at 1272.000 3355.000 um, ...
    PASS  antenna

The DRC deck of the first layout had not finished when the second layout was made, and it was
not run on the second.

Other checks
------------

The final stage's GDS comparison with release 1.2 passed on both layouts (57 layers, 3.7 min).
On the second layout, ``make eco13-timing`` gave these figures, with the kit's extraction rules.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ns)
     - hold (ns)
     - setup through the new nets (ns)
     - hold through the new nets (ns)
   * - ``func`` slow
     - +0.366
     - +0.173
     - +5.448
     - +0.896
   * - ``func`` fast
     - +2.674
     - +0.050
     - +8.148
     - +0.295
   * - ``shift`` fast
     - +7.283
     - +0.050
     - +48.148
     - +0.585
   * - ``capture`` fast
     - +7.283
     - +0.050
     - +48.148
     - +0.295

The own clock tree check on the first layout, with its sign-off parasitics, put the latest sink
back at 3.305 ns (3.470 ns with the late derate) and the skew at 0.477 ns in ``func`` and
0.482 ns in ``shift``, against 3.358 ns, 0.492 ns and 0.521 ns in release 1.2. The given-back
clock nets are the same in both layouts. On the second layout the check had no parasitics newer
than the database, so it estimated them and failed, and the reset check failed because that
folder had no synthesized netlist. Its other own checks passed: BIST on the final netlist (12
macros), scan flush, floorplan, clock gating (97.4%), revision ties (0x0103), power ratios,
TopMetal2 spacing, signal layers and the quiet low. ``coverage`` (100% of lines and branches),
``mutants`` (100% of all, 95% of the control mutants) and ``gatesim`` passed on the first
layout, and ``design``, ``bench`` and ``faults`` on the patched sources.
