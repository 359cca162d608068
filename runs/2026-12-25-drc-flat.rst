..
   ===========================================================================
   2026-12-25-drc-flat.rst   The kit's DRC deck on the merged GDS of the top
   ===========================================================================

===========================================
Flattened DRC of the merged top, 2026-12-25
===========================================

Sign-off's DRC of ``bf_top`` takes the four tiles and the ten SRAMs of the
kit as black boxes: its report notes "black boxes, not checked inside:
bf_tile" and the same for both SRAMs. This run put the kit's main deck
(``ihp-sg13g2.drc``, tables ``main``, front and back end) on the merged
GDS of the top, in which the tiles' and the SRAMs' whole layouts are placed.

The GDS was ``build/flow/bf_top/final.gds`` of the patched copy of the
release run at ``714f310`` (``2026-12-25-release-1.2-signed.rst``), that
is the top of release 1.2. The check is ``scripts/drc_flat.sh`` at commit
``2c91d7a``, the same as ``make drc-flat`` in that copy, run on CPUs 8 to
11 with 4 threads in deep mode: first each of the two kit SRAMs alone (112
and 95 s), then the top (2,292 s). A by-hand run of the same deck
on the top of the release run at ``96f9ba0`` gave the same markers.

Result
======

The check fails::

   DRC FLAT FAIL: counted markers M2.b 84, NW.b 16 (8 of the kit's macros' own)

=====================  =======  =====  =============================================
Rule                   Counted  Own    Cells of the counted markers
=====================  =======  =====  =============================================
M2.b                   84       0      RM_IHPSG13_2P_COLUMN_64, RM_IHPSG13_2P_MATRIX_64x32
NW.b                   16       0      bf_top
metal1_pin_Offgrid     0        8      none (the table SRAM gives them alone too)
=====================  =======  =====  =============================================

No marker lies in a tile or in the top's own cells, and none beside a
tile outline. The 8 Metal1 pin markers of the table SRAM's ``BLDRV`` cell
are the SRAM's own: the SRAM alone gives them in the same cells and places,
and sign-off takes the kit's layouts as right.

Every counted marker lies on the shared edge of a sample buffer pair. The
specification stacks the two buffers of each lane pair back to back (section
10.1, strip B, 273.94 um for two heights of 136.97 um), the lower in N and
the upper in FS. The 16 NW.b markers are 0.78 x 0.01 um gaps at y = 1052.985
to 1052.995 um, four a pair, 0, 144.11, 275.06 and 419.17 um east of each pair's
west edge (x = 31.68, 175.79, 306.74 and 450.85 um in the first pair): the lower
SRAM's NWell ends 0.005 um inside its outline, and so does the mirrored
upper one's. The 84 M2.b markers (deep mode reports each once per cell
variant, not per instance) lie 0.03 um inside the outline of each SRAM at
the shared edge, so the Metal2 of the two comes within 0.06 um. They are
reported in the SRAM's column and matrix cells, whose variants take the
neighbour's shapes into account; alone, that SRAM gives no marker.

``make drc-flat-bad`` writes the same SRAM twice: abutted in N and FS, the
check fails on NW.b (4) and M2.b (84); with 2 um between the outlines, it
passes. Sign-off's own DRC of the same top held the same places in its
reports, 16 NW.b1 markers in ``wells.lyrdb`` and 2,092 M2.b markers, all at
y = 1052.96 um, in ``back.lyrdb`` (flat mode), and counted none, since they
lie inside the SRAMs' outlines.

.. image:: bf_top-drc-flat.png

The picture (``bf_top-drc-flat.png``, drawn by ``scripts/drc_picture.py``
from this run's GDS and report) shows a window of 6 x 6 um at the east end
of the first pair's shared edge (x = 447 to 453 um, y = 1050 to 1056 um):
NWell in green, Metal2 in blue, the SRAM outlines in black, and the NW.b
marker grown by 0.08 um in red, where the NWell strip of the lower SRAM
ends 0.01 um short of the upper one's.

Excerpt of ``summary.txt``::

   Counted markers: 100, the first 20 listed (place in the cell's own coordinates)
     NW.b                  bf_top                          (450.850 1052.985) (451.630 1052.995)
     NW.b                  bf_top                          (31.680 1052.985) (32.460 1052.995)
     ...
     M2.b                  RM_IHPSG13_2P_MATRIX_64x32      (141.830 82.040) (142.030 82.100)

Consequence
===========

The fault is in the base layers (NWell) and in Metal2, and comes from the
floorplan, whose script has not changed since release 1.0; the top of
release 1.2 keeps every layer of 1.1 (sign-off's ``frozen``). A metal
change cannot mend it. A base-layer respin must part each pair by at least
1.8 um (NW.b1, for NWells on different nets), for which strip P2, 70.64 um
in use and 60 um least, has room. ``signoff/pending`` holds a row for the
top's ``drc`` whose reason starts with 'tool:', and ``make drc-flat`` stands
in for it as a step of ``make signoff``, where it fails.

Not checked
===========

The kit's extra rules (``sg13g2_maximal.drc``) were not run on the merged
GDS: a by-hand start of them in deep mode had not ended after about 20
minutes and was stopped, to leave the CPUs to the release run. Density was not checked, since the GDS holds no
fill. The GDS of releases 1.0 and 1.1 was not run.
