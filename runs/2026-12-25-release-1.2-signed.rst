..
   ===========================================================================
   2026-12-25-release-1.2-signed.rst   Release run of the metal change at 714f310
   ===========================================================================

==================================
Release run of 1.2 at 714f310
==================================

A fresh clone of the repository at commit ``714f310``, with an empty build
folder, ran ``make signoff`` without ``SIGNOFF_RECORD`` from 2026-12-25
03:15 to 06:08 (2 h 52 min). Nothing was reused from an earlier run: the clone rebuilt both levels
of release 1.1 from the RTL (51 minutes, tile and top with 8 threads on CPUs
0 to 7), then made the patched copy beside it (``make eco-src``, at
``714f310...+saturation.patch``) with an empty build folder, and built,
signed off and checked the metal change there (``make eco-signoff``). The
tile's sign-off ran on CPUs 8 to 14 while the top was built.

The rebuilt top database of release 1.1 has the sha256 of the 1.1 release
(``7f13b39f...``), and the copy's start check found both final DEFs equal
to ``eco/start.sha256``::

   START PASS: bf_tile.def is the released database (f64d4279...)
   START PASS: bf_top.def is the released database (883f2fa0...)

Result
======

Both levels give ``SIGNOFF PASS``, all 33 steps of the copy's run pass,
and so do both steps of the checkout's, which exits with 0::

   SIGNOFF PASS bf_tile_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS bf_top_eco: 32 passed; not applicable: rebuilt, faults
   === signoff: 33 passed, 0 failed
   === metal_change: pass (7267 s)
   === signoff: 2 passed, 0 failed

The release 1.1 layout took 3,057 s and the metal change 7,267 s, of which
the top's sign-off took 1,957 s. The steps of the copy are the tile's and
the top's layout and sign-off, the hand-off (its manifests name
``714f3107...+saturation.patch``) with its timing check, the spare-list,
pin-limit and chain-list checks on bad inputs, the start, splice and route
checks on bad inputs, the mask comparison with its bad inputs, flat timing
(setup +0.057 ns at slow, hold +0.027 ns at fast, in the functional mode),
the scan shift of both final netlists through 4 and 22 chains, four-state,
the latency bound and tag order, the table-port order, the strict antenna
check of the merged GDS and the floorplan checks of both levels, each with
its bad input. The mask comparison found Metal1, Metal2, Via1, Via2,
Metal3, Via3 and Metal4 changed against release 1.1, and no other layer.

``signoff run --release`` then ran at both levels in the copy, each into a
folder of its own (``build/signoff_release/LEVEL``), on CPUs 0 to 7 with 8
jobs, one after the other::

   SIGNOFF PASS bf_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS bf_tile_eco: 30 passed; not applicable: macros, rebuilt, levels, faults

Its DRC leaves out the kit's extra rules, as it does for a release of over
10,000 cells, and checks no density. The clone was still clean after the
runs (``git status`` empty). Release 1.2 is signed off at ``714f310``.

Figures
=======

Both levels give the figures of the change's trial run
(``2026-12-24-release-1.2-trial.rst``) and of the release run at
``96f9ba0`` (``2026-12-25-release-1.2.rst``), and sign-off's ``record``
check held them to ``runs/signoff.csv``:

=====================================  =============  =============
Figure                                 bf_tile 1.2    bf_top 1.2
=====================================  =============  =============
Cells added, removed, moved, resized   0, 0, 0, 0     0, 0, 0, 0
Nets rerouted                          72             0
Frozen items                           13 of 13       22 of 22
Setup, slow corner                     +0.342 ns      +0.057 ns
Hold, fast corner                      +0.056 ns      +0.030 ns
Setup of ``sum_iq[0]``, ``[16]``       +0.402, +0.406 ns
Hold of ``sum_iq[0]``, ``[16]``        +0.402, +0.437 ns
Power                                  9.21 mW        75.99 mW
Static IR drop, worst rail             0.085%         0.55%
Wire length                            541,892 um     1,206,408 um
Coverage, lines and branches           100%, 100%     100%, 99.3%
Mutants, control mutants               100%, 90%      96.7%, 90%
=====================================  =============  =============

The two endpoints of the patch are timed from the ``sta.tsv`` of the
functional mode. The two surviving control mutants of the tile are the
subarray's ``done`` and ``sum_valid`` without reset (README, known
weaknesses). The layout is that of the trial run, whose picture is
``bf_tile-eco.png``.

After the run
=============

The flattened DRC of the merged top (``make drc-flat``, commit
``2c91d7a``) was added after this run and ran on the top GDS of this run's
copy. It fails with 16 NW.b and 84 M2.b markers at the abutted sample
buffer SRAM pairs, in the base layers that release 1.2 keeps from release
1.1, and finds nothing in or beside the tiles (``2026-12-25-drc-flat.rst``).
Sign-off's DRC takes the kit's SRAMs as black boxes and leaves those
markers uncounted, so ``signoff/pending`` holds a row for the top's
``drc`` with a reason that starts with 'tool:'. That row and the check are
not part of this run.
