..
   ===========================================================================
   2026-12-25-m2c1.rst   The extra rules' M2.c1 markers in the sample buffer
   ===========================================================================

==================================================
M2.c1 markers of the extra rules in the SRAMs
==================================================

The kit's extra rules (``sg13g2_maximal.drc``, ``make drc-extra``) gave 6
markers of M2.c1 (Metal2 endcap enclosure of Via1) on the merged top GDS of
release 1.3, inside ``RM_IHPSG13_2P_ROWDEC6`` of the sample buffer SRAMs.
``make drc-extra`` runs the deck in deep mode. The markers were located
from that run's result database, in the cell variants of the SRAM at
x = 1,889.28 um (R0 at y = 913.92 um and MX at y = 1,189.96 um). Every GDS
of the merge (top, kit SRAMs, tile, cells) has a database unit of 1 nm, and
every placement has a magnification of 1, so no shape is off the grid.

``tests/drc/m2c1_cases.py`` writes a flattened clip of 20 x 20 um of the
merged top around each marker pair and the kit's SRAM alone, placed with
the top's two transforms. ``tests/drc/m2c1_run.sh`` runs the deck on one
layout in flat or deep mode (2 threads, CPUs 12 and 13).

Result
======

The markers of M2.c1 in each run are given in the following table.

==============================================  =====  ==========================================
Layout                                          Mode   M2.c1 markers
==============================================  =====  ==========================================
Clips around the three marker pairs and an MX   flat   4 each, slivers on the clip's edge, none
copy                                                   at a marker
Clip around the R0 pair                         deep   the same 4 edge slivers
Kit SRAM, R0 and MX with the top's transforms   flat   0 (no marker of any rule, 674 s)
Kit SRAM, R0 and MX with the top's transforms   deep   6, the boxes of the merged top (429 s)
Kit SRAM, R0 and MX 2.10 um apart               deep   6
Kit SRAM, R0 alone                              deep   0
The SRAM's tree copied out of the merged top    deep   1
Kit SRAM with the duplicate via removed         deep   0
==============================================  =====  ==========================================

The Metal2 and Via1 shapes around the R0 marker are the same polygon for
polygon in the merged top and in the kit's SRAM. The kit places the via
cell ``M2_M1_CDNS_7564816839340`` twice at the same spot in
``RM_IHPSG13_2P_ROWDEC6`` (once in the cell, once in ``DEC04`` inside it),
so that Via1 and its Metal2 bar are there twice. The via's enclosure is
short on one side only (0.05 um left, 0.035 um top), which the rule's
one-side allowance accepts, so the via is legal. Two GDS files with the
same cells, differing only in the cell order, gave 2 and 0 markers on the
rule alone.

Cause
=====

The markers come from the deck's deep mode in KLayout 0.30.8, which merges
the doubled Via1 into the row decoder and then checks it without its
Metal2. Flat mode, the reference, gives none, both on the merged top's
clips and on the kit's SRAM as the top places it. The reference run of
``make drc-extra`` places each macro R0 alone, so it gave none, and the
check counted the top's markers.

The merge joins cells of the same name, so 37 cells of the two kit SRAMs
and 48 standard cells of the tile's GDS are held twice. Their contents are
equal, and the kit's SRAM alone gives the same markers, so the merge is
not the cause.

Not done
========

``make drc-extra`` still counts markers inside the kit's macros. A flat run
on a clip around each such marker would settle them in about 20 s each,
and the check does not do that yet, so the 6 markers stay in
``signoff/pending``. The whole top was not run in flat mode.
