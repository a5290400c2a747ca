r009: run r008 again, with the fill of 980cb53
==============================================

``make signoff NUM_CORES=8`` from a clean checkout of c4482f9, whose flow is that of run r008
with the fill script of 980cb53. Its aim was a DRC verdict on a GDS filled without the 585
filler width and space items of r008.

Results
-------

Every stage repeated run r008 at the same thread count: the repair stage again changed 230
cells and 326 nets, and ``signoff run`` printed the same figures for every check that it
finished (setup +0.606 ns, hold -0.093 ns at one macro data pin, the same electrical, clock-pin
slew and ``top_layer`` items, LVS 24 of 24).

The deck tables that finished, from their report databases:

.. list-table::
   :header-rows: 1

   * - table
     - markers
   * - main deck, back end
     - 829, all of the recommended rule ``Pad.fR`` at the bond pads (``Pad.fR_M2`` 477,
       ``_TM2`` 92, ``_M3``, ``_M4``, ``_M5`` and ``_TM1`` 65 each), as in r008; the command
       notes these and does not count them
   * - density, front end, wells
     - 0
   * - extra rules, tables 1, 2, 3 and 5 (latch-up ``LU.a``, ``LU.d``, ``LU.d1``; metal and
       filler rules)
     - 0; in r008 table 5 held the 585 filler items

Tables 0 and 4 of the extra rules (front-end extra rules, and latch-up ``LU.c`` and ``LU.c1``)
had run for 1 h 55 min each when the sign-off process of this run was stopped by a kill command
meant for the sign-off of run r010, whose command line it shared. The command therefore gave no
DRC verdict for this run, and its own checks ran without it. Run r010 took the decks up again on
its own GDS.
