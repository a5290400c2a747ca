r025: release 2.0 from a clean checkout
=======================================

Run r025 built and signed off release 2.0 in one command from a clean clone of commit 595019a
with an empty build folder: ``make signoff NUM_CORES=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record``.
Commit 595019a changes only documents, run records and the README after 6b8b1c1, so every stage
input is that of release 2.0. The command exited 0 after 10,601 s (2 h 57 min).

Stages
------

Times are from the start of the command to each stage's database::

    synthesis        30 s     global route    1,031 s     last round (eco3)  4,917 s
    floorplan        65 s     detailed route  1,864 s     final database     5,163 s
    placement       291 s     repair (eco)    4,206 s     sealed, filled GDS 5,268 s
    clock tree      559 s     clock step      4,695 s

The build is the same as runs r023 and r024 made it. ``sha256sum`` gives equal files for
``synth.v``, ``place.odb``, ``cts.odb``, ``grt.odb``, ``route.odb`` and ``eco.odb`` against
r023's build folder, and for ``final.odb`` and ``final.def`` against r024's. The sealed and
filled GDS differs from r024's in its bytes, and ``scripts/compare_gds_layers.py`` (run with
``--changed 0``, a layer number that the GDS does not use) found all 57 of its layers equal to
r024's (232 s).

Sign-off
--------

``signoff run signoff/newburgh.toml -j 10 --record`` took 81 min, 79 of them the DRC deck, and
gave the same verdict as r024::

    PASS  lvs          24 of 24 items passed, 2252 s
    PASS  drc          3 of 3 items passed, 4737 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 102 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN newburgh (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

Every check passed or was not applicable except ``routing``, open on its ``top_layer`` item
alone, the ``tool:`` row of ``signoff/pending``. Its figures line equals r024's: setup
+0.150 ns (``setup_slack_ns=0.14998``), hold +0.048 ns (``hold_slack_ns=0.047949``), 68.986 mW,
35,318 timed endpoints. The 20 rows that ``--record`` wrote to ``runs/signoff.csv`` equal the
committed ones, so the file is unchanged.

Own checks
----------

The own checks then ran on the same build (492 s) and passed::

    own checks passed on build/newburgh: reset-xcheck scan-flush bist-final power-ratios sso-quiet-low layout-floorplan layout-clock-tree layout-clock-gating layout-topmetal2 layout-signal-layers layout-revision-ties

Their log equals r024's but for one compile time: skew 0.521 ns in ``func`` at the slow corner,
latest sink 3.356 ns (3.523 ns with the late derate), four chains of 953 flops, all twelve
macros passing BIST in 10,403 cycles, 8.3% and 36.7% power ratios, 0.475 V quiet low, 16
revision tie pairs at 0x0200.

Release bars
------------

``signoff run signoff/newburgh.toml --release -j 10`` then ran on the same build with an
``--out`` folder of its own (2,446 s). The release bars allow no open item, so the ``top_layer``
tool row counts as a failure there::

    FAIL  routing      5 of 6 items passed, 652 s
    PASS  mutants      2 of 2 items passed, 1010 s
    PASS  drc          3 of 3 items passed, 2212 s
    PASS  lvs          24 of 24 items passed, 2333 s
    PASS  faults       3 of 3 items passed, 105 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL newburgh (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

Every other check passed, ``record`` among them against the committed ``runs/signoff.csv``.
At the release bars:

- ``mutants`` counts the design's own bench alone: all mutants 100%, control 95% (19 of 20,
  at least 70%). The survivor is control mutant 90, ``valid[2]`` inverted as the enable of
  ``u_core.u_update.last_read3`` (``rtl/rfp_update.sv`` line 234), which the extra bench's
  stored-state monitor catches.
- ``drc`` printed the note "the kit's extra rules were not run: this is a release of over
  10,000 cells", and took 2,212 s against 4,737 s in the sign-off above.

Not run
-------

``make views``, ``make pad-table`` and ``make picture`` were not run again, since the final
database equals r024's; the views, pad table and layout picture are r024's.
