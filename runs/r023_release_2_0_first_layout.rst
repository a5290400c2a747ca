r023: release 2.0, first layout
===============================

Run r023 built release 2.0 from ``rtl/`` in a clean clone with an empty build folder. ``make
final NUM_CORES=8`` ran at commit ad5b18e, and ``make signoff NUM_CORES=8 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` then ran at commit a12d573, whose changes touch no stage input. The
RTL is that of release 1.3 with the three mends of review rows R23 to R25 and ``REVISION``
0x0200.

Five starts of the build came before this one, each within its first ten minutes:

- a0014fd stopped itself in global placement on 0 of 16 revision tie pairs found, because the
  database escapes the brackets of ``g_bit[N]``, which the hook did not.
- 086fe28 was stopped for a comment of that hook, and 1704788 for a change of ``flow/final.mk``,
  both stage inputs.
- 135b6e5 was stopped after placement. ``design.json`` had been a synthesis input as a whole,
  which this commit ended, and its placed database showed that pairing the revision ties after
  global placement did not hold: detailed placement moved the open ties 1.4 to 22.6 um from
  their drivers and 9 of 16 onto another row.
- 162e737 stopped at once, since its commit missed the new placement hook
  (``flow/scripts/detail_place_post.tcl``), which ad5b18e adds.

In this run all 16 pairs stand 1.92 um apart on their drivers' rows.

Stages
------

Stage times at 8 threads::

    synth 32 s, floorplan 42 s, global_place 183 s, place 141 s, cts 373 s, grt 545 s,
    route 1001 s, eco 2621 s, eco3 169 s, final 253 s

The whole ``make final`` took 5,393 s with the GDS, seal ring and fill. Global routing had no
overflow and +0.21 ns of setup after its repair, and the detailed route ended with 0
violations. The repair rounds ended at +0.310 ns of setup and +0.045 ns of hold in their own
timing.

Clock tree
----------

``scripts/check_clock_tree.py`` on the sign-off's parasitics failed at the slow corner in every
mode::

    func   slow       3602   2.867   3.525    0.658
    shift  slow       3840   2.867   3.525    0.658

The latest sinks are the north band's capture registers of bank 0 behind leaf gate ``_76953_``,
whose 192 sinks arrive from 3.149 to 3.525 ns, and the next group behind ``_76954_`` ends at
3.342 ns. Eight of them (``capture[0][344]`` to ``[351]``) sit at y = 2,177 um, about 400 um from
their leaf buffers at y = 2,560 um, and took slew-split buffers in the repair round. The tree step
had put a delay cell, ``clock_delay_22`` (``sg13g2_buf_2``, 0.392 ns with its wire), ahead of
``_76953_`` on the estimated wires, and the repair round only adds delay. The worst hold slack
of any path that these registers launch was +0.141 ns at the fast corner, so the group could be
clocked about 0.1 ns earlier there.

The fix is the clock step stage (``flow/clock_step.mk``) of run r024, which takes out such delay
cells on the routed arrivals.

Sign-off
--------

The sign-off was stopped after 29 of its checks, when the clock step had made the layout of run
r024, whose sign-off then needed the machine. Every check that ended passed, LVS (24 of 24),
``slack``, ``clocks``, ``electrical``, ``ir``, ``gatesim``, ``equiv``, ``rtl``, ``mutants`` and
``coverage`` among them, and ``routing`` was open on its ``top_layer`` tool row::

    PASS  slack        78 of 78 items passed, 300 s
    PASS  clocks       32 of 32 items passed, 484 s
    PASS  mutants      2 of 2 items passed, 912 s
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    OPEN  routing      5 of 6 items passed, 942 s
    PASS  lvs          24 of 24 items passed, 2240 s

``drc``, ``faults``, ``goals`` and ``record`` did not end, and the own checks did not run.
