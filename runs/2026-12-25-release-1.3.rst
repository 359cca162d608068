..
   ===========================================================================
   2026-12-25-release-1.3.rst   Release run of 1.3 at c411ff3
   ===========================================================================

==============================
Release run of 1.3 at c411ff3
==============================

A fresh clone of the repository at commit ``c411ff3``, with an empty build
folder, ran ``make signoff`` from 2026-12-25 12:41 to 15:54 (3 h 12 min), with
``SIGNOFF_RECORD=1``, because the figures of release 1.3 differ from those
of release 1.2 in ``runs/signoff.csv`` by more than the record check's 2%
(the top's setup slack alone by 0.51 ns). Both levels were built from the
RTL with 8 threads on CPUs 0 to 7, the tile's sign-off ran on CPUs 8 to 14
while the top was built, and the kit's extra rules ran on the merged top
GDS beside the checks (``make drc-extra``, CPUs 12 to 14). The recorded
figures are committed with this record, which makes the clone's
``runs/signoff.csv`` the only changed file, so the hand-off manifests of
this run name ``c411ff3`` with a ``-dirty`` mark. The design files of the
commit that carries the figures are those of ``c411ff3``.

Result
======

All 34 steps passed, and the run exited with 0::

   === tile_layout: pass (1356 s)
   === top_layout: pass (2578 s)
   === top_signoff: pass (1649 s)
   === handoff: pass (396 s)
   === flat_timing: pass (99 s)
   === scan_shift_top: pass (143 s)
   === latency: pass (278 s)
   === antenna_strict: pass (899 s)
   === drc_flat: pass (2495 s)
   === floorplan_spacing_fails: pass (2 s)
   === floorplan_pins_fails: pass (2 s)
   === signoff: 34 passed, 0 failed

The steps are the start DEFs and their bad input, the layout and sign-off
of both levels, the hand-off with its timing check and the spare-list,
pin-limit and chain-list checks on bad inputs, flat timing, the scan shift
of both final netlists through 4 and 22 chains, four-state, the latency
bound and tag order, the table-port order, the strict antennas of the
merged GDS, the flattened DRC and the floorplan checks of both levels,
each with its bad input. The 200-drop test passed in sign-off's ``bench``
on the RTL and in ``gatesim`` on the synthesized and final netlists at
both levels.

Both levels give ``SIGNOFF PASS``::

   SIGNOFF PASS bf_tile: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS bf_top: 31 passed; not applicable: rebuilt, faults, record

``frozen`` passed at both levels against release 1.2's DEFs (4 of 4 items:
ports, pins, pin order and outline, with 0 changes each). Sign-off's DRC ran
the kit's main and extra rules at both levels, with no marker. The layouts
of this run equal those of the first 1.3 layout
(``2026-12-25-release-1.3-first.rst``) stage by stage up to the top's ECO
(same stage hashes), and the ECO now buffered the table's ``A_DIN[38]``
beside its pin in its first routed round::

   eco: routed round 1, 11 drivers over a limit, worst setup slack 0.193 ns, worst hold slack 0.026 ns
   eco: place5602/X (sg13g2_buf_16), slew at g_table[1].u_table_port.u_table.u_macro/A_DIN[38], buffered at the pin
   eco: routed round 1, worst setup slack 0.509 ns after its repair
   eco: routed round 2, 0 drivers over a limit, worst setup slack 0.510 ns, worst hold slack 0.019 ns

The slack in those lines is the ECO's own, with the flow's constraints.

Flattened DRC
=============

``make drc-flat`` ran the kit's main deck in deep mode on the merged top
GDS, with the tiles' and the SRAMs' whole layouts in place, and passed
(2,495 s on CPUs 8 to 11)::

   DRC FLAT PASS: 590 rules, no counted marker (8 of the kit's macros' own)

   rule                       counted     own  cells of the counted markers
   metal1_pin_Offgrid               0       8  -

The 8 markers are Metal1 pins of the table SRAM's own layout off the grid,
which that SRAM gives alone in the same places. Release 1.2 had 16 NW.b and
84 M2.b markers at the abutted sample buffer pairs
(``2026-12-25-drc-flat.rst``); the same deck on the first 1.3 layout also
found none (2,978 s).

.. image:: bf_top-1.3-pair.png

The picture (``bf_top-1.3-pair.png``, drawn by ``scripts/drc_picture.py``
from this run's GDS and report) shows a window of 8 x 8 um at the east end
of the first pair (x = 446 to 454 um, y = 1,048 to 1,056 um): NWell in
green, Metal2 in blue and the SRAM outlines in black. The NWells of both
SRAMs reach their outlines, 2.10 um apart, and standard cells stand east of
the pair. It has no marker.

Figures
=======

The figures against release 1.2 are given in the following table.

=====================================  =============  =============  =============  =============
Figure                                 bf_tile 1.2    bf_tile 1.3    bf_top 1.2     bf_top 1.3
=====================================  =============  =============  =============  =============
Placed cells                           13,823         13,974         13,874         14,021
Spare cells                            280, 30 used   320            280            320
Setup, slow corner                     +0.342 ns      +0.318 ns      +0.057 ns      +0.565 ns
Hold, fast corner                      +0.056 ns      +0.054 ns      +0.030 ns      +0.019 ns
Power                                  9.21 mW        9.24 mW        75.99 mW       77.00 mW
Static IR drop                         0.085%         0.071%         0.55%          0.53%
Lines, branches                        100%, 100%     100%, 100%     100%, 99.3%    100%, 99.3%
Mutants, control mutants               30/30, 18/20   30/30, 18/20   29/30, 18/20   29/30, 18/20
Flat setup, slow corner                                              +0.057 ns      +0.351 ns
Flat hold, fast corner                                               +0.027 ns      +0.019 ns
Flat insertion, slow, fast                                           3.537, 1.461   3.497, 1.431
Flat skew, slow, fast                                                0.381, 0.158   0.450, 0.173
Markers of the kit's deck, merged                                    100            none
=====================================  =============  =============  =============  =============

The top's worst setup path at sign-off runs from
``g_table[0].u_table_port.captured`` to ``bus_read_data[14]`` (+0.565 ns);
the worst path from ``u_regs.access_address[2]``, which limited release 1.2
at +0.057 ns, has +0.734 ns. The top's hold slack fell from +0.030 ns to
+0.019 ns, and flat timing's hold is the same +0.019 ns in the functional
mode.

``signoff run --release`` then ran at both levels on the same build, each
into a folder of its own, on CPUs 0 to 7 with 8 jobs, one after the other,
while the checks went on::

   SIGNOFF PASS bf_top: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS bf_tile: 30 passed; not applicable: macros, rebuilt, levels, faults

Its DRC leaves out the kit's extra rules, as for every release of over
10,000 cells, and checks no density.

After the figures were committed (``a23cae4``, whose design files equal
those of ``c411ff3``), the clone was moved to that commit and ``make
handoff`` ran again on the same build (425 s, exit 0), so that its
manifests name a clean commit::

   commit     a23cae407e2ea931cf1b237044b2a84a4f6f32a0
   database   build/flow/bf_top/final.odb

The top's GDS in the hand-off has the same sha256 as in the run's own
hand-off (``aa7d1d31...``).

Extra rules
===========

The kit's extra rules (``rule_decks/sg13g2_maximal.drc``) ran once on this
run's merged top GDS (``make drc-extra``, deep mode, 3 threads on CPUs 12
to 14, 4,793 s for the top after both SRAMs alone). They gave 6 markers,
all counted, since neither SRAM gives them alone::

   DRC FLAT FAIL: counted markers M2.c1 6 (0 of the kit's macros' own)

   rule                       counted     own  cells of the counted markers
   M2.c1                            6       0  RM_IHPSG13_2P_ROWDEC6
     M2.c1                 RM_IHPSG13_2P_ROWDEC6           (9.990 5.140) (10.180 5.330)
     M2.c1                 RM_IHPSG13_2P_ROWDEC6           (9.510 5.140) (9.700 5.330)

M2.c1 is the Metal2 endcap enclosure of Via1 (0.05 um). The markers lie in
a row decoder cell of the sample buffer SRAM, in three variants of that
cell at two places each. The same SRAM alone in MX, as the upper buffers
stand, gave no marker either (569 s), and no Metal2 or Via1 of the top's
own wiring or cells lies within 0.6 um of those two places in any of the
16 copies of the cell. The cause was not found in this run, so the markers
are listed in ``signoff/pending`` under ``drc-extra`` and stay open.
Sign-off's DRC of the top ran the same extra rules with the SRAMs as black
boxes and passed, as did the tile's with its whole layout.
