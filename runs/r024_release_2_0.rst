r024: release 2.0, clock step and sign-off
==========================================

Run r024 is release 2.0. It took run r023's stages up to the repair rounds (``eco``), whose
inputs are unchanged, in a copy of r023's build folder, and ran the new clock step stage, the
last round (``eco3``) and the final stage with ``make final NUM_CORES=8`` (1,045 s). That run's
``Makefile`` and ``flow/clock_step.mk`` were committed as 6b8b1c1 while it ran, equal to them by
``diff``. ``make signoff NUM_CORES=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` then ran at the
same commit and found every stage built. A first start of the stage at 56cfc94, without the hold
repair, was stopped in its final stage, because the last round read a hold miss of -0.015 ns.

Clock step
----------

The step timed the repair rounds' routed result at both corners and took out one delay cell
ahead of each of three leaf gates whose groups ended later than 3.30 ns in that timing::

    eco_step: 43 leaf groups, earliest sink 2.982 ns, limit 3.300 ns
    eco_step: gate _76999_, 12 sinks from 3.134 to 3.345 ns, 1 delay cells out (0.116 ns)
    eco_step: gate _76953_, 192 sinks from 3.263 to 3.655 ns, 1 delay cells out (0.247 ns)
    eco_step: gate _76992_, 496 sinks from 3.120 to 3.359 ns, 1 delay cells out (0.111 ns)
    eco_step: 3 delay cells out

Group ``_76954_`` (3.060 to 3.460 ns) has no delay cell of its own above its gate and kept its
arrivals. The second repair round on the routed step then gave 22 SRAM inputs and 3 shift paths
a hold delay cell and routed 150 nets again, and the last round upsized one driver. The
repair's timing read +0.150 ns of setup and +0.048 ns of hold after it, against +0.310 and
+0.045 ns before the step.

.. list-table::
   :header-rows: 1

   * - clock tree, ``scripts/check_clock_tree.py``, slow corner
     - r023
     - r024
   * - latest sink, ``func`` and ``bist``
     - 3.525 ns
     - 3.356 ns (3.523 ns with the late derate)
   * - latest sink, ``shift`` and ``capture``
     - 3.525 ns
     - 3.368 ns (3.537 ns with the late derate)
   * - skew, ``func`` / ``shift``
     - 0.658 / 0.658 ns
     - 0.521 / 0.534 ns
   * - skew, typical / fast, at most
     - 0.513 / 0.393 ns
     - 0.417 / 0.334 ns

Sign-off
--------

``signoff run signoff/newburgh.toml -j 10 --record`` took 88 min, most of it the DRC deck, and
gave SIGNOFF OPEN with 29 checks passed::

    PASS  slack        78 of 78 items passed, 319 s
    PASS  mutants      2 of 2 items passed, 990 s
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 1075 s
    OPEN  routing      5 of 6 items passed, 889 s
    PASS  lvs          24 of 24 items passed, 2310 s
    PASS  drc          3 of 3 items passed, 4901 s
    PASS  faults       3 of 3 items passed, 111 s
    SIGNOFF OPEN newburgh (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

``routing`` is open on its ``top_layer`` item alone, the ``tool:`` row of ``signoff/pending``
(47 ports counted on their TopMetal2 bond pads). The three faults were caught: the registered
input beats by ``+test=frames,last_beat`` (7 of 8 records within 1,000 ns), the gated-clock
``A_BIST_EN`` check by ``+test=bist,bist_pipeline_reset,bist_reset``, and the BIST stages held
by the pipeline reset by ``scripts/bist_final.py --pipeline-reset`` on the patched synthesis
(``FAIL BIST_FAIL 000, expected 080``). ``--record`` wrote 20 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r022)
     - release 2.0 (r024)
   * - setup slack, slow corner, ``func``
     - +0.366 ns
     - +0.150 ns (SRAM ``A_DOUT`` to the far register ``capture[0][351]``)
   * - hold slack, fast corner, ``func`` / ``shift``
     - +0.050 / +0.050 ns
     - +0.048 / +0.052 ns
   * - register clock-pin slew, typical
     - 84 ps
     - 149.6 ps (at most 150)
   * - clock skew as sign-off measures it
     - 1.732 ns
     - 1.777 ns
   * - IR drop, VDD and VSS
     - 0.26%, 0.20%
     - 0.26%, 0.21%
   * - power at full load (sign-off workload)
     - 69.41 mW
     - 68.99 mW
   * - standard-cell area, utilization
     - 0.726 mm², 51.92%
     - 0.726 mm², 51.93%

The setup slack is lower than release 1.3's, since the clock step clocks the far capture
registers about 0.2 ns earlier at the slow corner. The register clock-pin slew comes within
0.5 ps of its limit at ``u_core.u_band_south.bist_fail[5]``.

Own checks and hand-off
-----------------------

``make signoff`` exited 0 after 5,540 s, the sign-off and then the own checks. The own checks had
also run beside the sign-off's last checks on the same database (``make own-checks``, 490 s), and
both times passed every check: the reset check, scan flush (four chains of 953 flops), BIST on the final
netlist (all twelve macros in 10,403 cycles, a stuck bit failing B2.1 alone, also with
``PIPELINE_RESET`` held), power ratios (22.99 mW at full load, 8.3% idle, 36.7% at quarter rate),
the quiet low (0.475 V), floorplan (51.9%), clock tree, clock gating (97.7%), TopMetal2 spacing,
signal layers and the revision ties (16 pairs side by side, 0x0200). ``make views`` built and
read back the views in 94 s, ``make pad-table RUN=r024`` gave the table of the releases before,
and the layout picture in ``doc/images`` is ``make picture``.

Not run
-------

No single ``make signoff`` from a clean checkout of 6b8b1c1 has run: the stages up to the repair
rounds come from run r023 at ad5b18e, whose inputs 6b8b1c1 leaves unchanged. ``signoff run
--release`` was not run.
