..
   ===========================================================================
   README.rst   Table of the flow runs
   ===========================================================================

==========
Flow runs
==========

Each run that decided something has a record of its own in this folder. The
runs are given in the following table. Setup and hold slack are at the slow
and the fast corner with OCV and uncertainty, and before the clock tree the
clocks are ideal. Overflow is that of global routing, and area is the
standard-cell area.

==========  ===============================  ==========  ========  ========  ========  ========  =====  ============
Date        Run                              Stage       WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)
==========  ===============================  ==========  ========  ========  ========  ========  =====  ============
2026-12-23  bf_top, first placement          placement   +0.34     0.00      -0.01     5,338     none   not recorded
2026-12-23  bf_top, register bus fenced      global      failed    failed    failed    none      none   none
                                             placement
2026-12-23  bf_top, pins and keep-outs       placement   +0.29     0.00      0.00      0         none   165,417
2026-12-23  bf_tile, first placement         placement   +0.61     0.00      +0.05     0         none   217,082
2026-12-23  bf_tile, tree of sg13g2_buf_16   clock tree  -2.16     -574.62   +0.04     not run   none   239,303
2026-12-23  bf_tile, tree of buf_4, buf_8    clock tree  -0.07     -0.91     +0.04     not run   none   228,763
2026-12-23  bf_tile, routing at 78%          global      failed    failed    failed    GRT-0232  none   not recorded
                                             route
2026-12-23  bf_tile, 58% at the floorplan    placement   +0.50     0.00      n/a       not run   none   217,454
2026-12-23  bf_tile, 58% at the floorplan    clock tree  +0.012    0.00      +0.036    not run   none   229,014
2026-12-23  bf_tile, 58% at the floorplan    global      -0.33     -16.65    n/a       0         none   not recorded
                                             route
2026-12-23  bf_tile, first detailed route    detailed    not run   not run   not run   0         80     not recorded
                                             route
2026-12-23  bf_tile, adjustment 0.65 Metal2  detailed    not run   not run   not run   0         53     not recorded
                                             route
2026-12-23  bf_tile, clock roots no NDR      final       -0.266    -13.21    +0.052    0         0      230,017
2026-12-23  bf_tile, scan_en free, margin    final       +0.281    0.00      +0.050    0         0      232,040
2026-12-23  bf_top, corridor under tables    global      not run   not run   not run   16,007    none   not recorded
                                             route
2026-12-23  bf_top, taps and keep-outs       final       -3.631    -178.8    -0.008    649       114    217,485
2026-12-23  bf_top, zone compare registered  placement   -1.50     -12.33    n/a       not run   none   not recorded
2026-12-23  bf_top, table answer registered  placement   +0.60     0.00      n/a       not run   none   not recorded
2026-12-24  bf_top, abstract open on Metal5  global      not run   not run   not run   1,115     none   not recorded
                                             route
2026-12-24  bf_top, tiles as covers          global      not run   not run   not run   135       none   not recorded
                                             route
2026-12-24  bf_top, SRAMs as covers too      detailed    not run   not run   not run   0         907    not recorded
                                             route
2026-12-24  bf_top, tiles as covers only     detailed    not run   not run   not run   0         111    not recorded
                                             route
2026-12-24  bf_top, tile row on 50.4 um      global      failed    failed    failed    94        none   not recorded
                                             route
2026-12-24  bf_top, Metal5 held at edges     global      stopped   stopped   stopped   0         none   not recorded
                                             route
2026-12-24  bf_top, Metal4, Metal5 at 85%    detailed    not run   not run   not run   0         208    not recorded
                                             route
2026-12-24  bf_top, Metal5 bands (run l)     final       -0.433    -1.205    +0.002    0         0      237,290
2026-12-24  bf_top, margins, test_mode (m)   final       +0.462    0.00      -0.029    0         0      239,590
2026-12-24  bf_top, release (ECO at 75%)     final       +0.513    0.00      +0.006    0         0      239,820
2026-12-24  bf_top, ECO trial 1 (tap trim)   final       not kept  not kept  not kept  0         0      not recorded
2026-12-24  bf_top, ECO trial 3 (85% cap)    final       +0.456    0.00      +0.041    0         0      239,846
2026-12-24  bf_top, release 1.0 (5ae38c3)    final       +0.456    0.00      +0.041    0         0      239,846
2026-12-24  bf_tile, spare cells             final       +0.342    0.00      +0.056    0         0      235,578
2026-12-24  bf_top, spare cells              final       not kept  not kept  not kept  0         not    not recorded
                                                                                                 run
2026-12-24  bf_top, routed round, sizing     final       not kept  not kept  -0.012    0         0      not recorded
2026-12-24  bf_top, routed round, buffers    final       +0.057    0.00      +0.030    0         0      244,476
2026-12-24  bf_top, release 1.1 (dfaf387)    final       +0.057    0.00      +0.030    0         0      244,476
2026-12-24  bf_tile, patch route, held       detailed    not run   not run   not run   0         12     not recorded
            nets special                     route
2026-12-24  bf_tile, patch route, access     detailed    not run   not run   not run   0         0      not recorded
            first, cluster 02                route
2026-12-24  bf_tile, metal change (trial)    final       +0.342    0.00      +0.056    0         0      235,578
2026-12-24  bf_top, metal change (trial)     final       +0.057    0.00      +0.030    0         0      244,476
2026-12-25  bf_tile, release 1.2 (96f9ba0)   final       +0.342    0.00      +0.056    0         0      235,578
2026-12-25  bf_top, release 1.2 (96f9ba0)    final       +0.057    0.00      +0.030    0         0      244,476
2026-12-25  bf_tile, release 1.2 (714f310)   final       +0.342    0.00      +0.056    0         0      235,578
2026-12-25  bf_top, release 1.2 (714f310)    final       +0.057    0.00      +0.030    0         0      244,476
2026-12-25  bf_top 1.2, flattened DRC        final       not run   not run   not run   not run   100    not recorded
2026-12-25  bf_tile 1.3, first layout        final       +0.318    0.00      +0.054    0         0      236,485
2026-12-25  bf_top 1.3, first layout         final       +0.558    0.00      +0.019    0         0      not recorded
2026-12-25  bf_tile, release 1.3 (c411ff3)   final       +0.318    0.00      +0.054    0         0      236,485
2026-12-25  bf_top, release 1.3 (c411ff3)    final       +0.565    0.00      +0.019    0         0      246,448
2026-12-25  bf_top 1.3, flattened DRC        final       not run   not run   not run   not run   0      not recorded
2026-12-25  bf_tile 1.4, first layout (T1)   final       -0.072    -0.37     +0.046    0         0      224,447
2026-12-25  bf_top 1.4 on T1 (P1)            final       +0.318    0.00      +0.024    0         0      194,603
2026-12-25  bf_tile 1.4, margin 0.35 (T2)    final       +0.038    0.00      +0.048    0         0      224,625
2026-12-25  bf_top 1.4 on T2 (P4)            final       +0.317    0.00      +0.004    0         0      192,829
2026-12-26  bf_top, bus reset repair (D2)    final       +0.660    0.00      +0.033    0         0      195,030
2026-12-26  bf_top, ECO of D2 (D3)           final       +0.759    0.00      +0.036    0         0      197,140
2026-12-26  bf_tile, release 1.4             final       +0.038    0.00      +0.048    0         0      224,625
2026-12-26  bf_top, release 1.4              final       +0.400    0.00      +0.013    0         0      196,859
==========  ===============================  ==========  ========  ========  ========  ========  =====  ============

The last two bf_tile rows and the routed bf_top row give sign-off figures
(``2026-12-23-signoff.rst``); the DRC column there counts router markers.
The first three bf_top runs use a temporary tile abstract from an early tile
placement, and the last two the views of the placed tile at 58% with an
ideal clock, so the figures of those five are estimates. The last two
bf_top runs are on the outline of 2,500 x 1,250 um; the first, with the registered zone
compare, failed on a path from the table ports' answer into the register
bus, which is now registered before any logic (``rtl/bf_regs.sv``). Records:
``2026-12-23-bf_tile-refloorplan.rst`` for the tile's outline,
``2026-12-23-bf_top-clock-relation.rst`` for the clock relation,
``2026-12-23-bf_tile-route2.rst`` and ``2026-12-23-bf_top-route.rst`` for
the routing of both levels, ``2026-12-23-bf_top-clock-tree.rst`` for the
top's clock distribution and ``2026-12-23-signoff.rst`` for the sign-off
runs and flat timing. The 2026-12-24 rows are the closure runs of the top
(``2026-12-24-bf_top-closure.rst``): rows at global route give the flow's
estimate with its setup margin, the detailed-route rows the router's
markers when the run was stopped, and the final rows sign-off figures.
The row "release (ECO at 75%)" is the first release run, recorded in
``2026-12-24-release.rst`` with the attempts before it, and not signed off.
The ECO trials on a copy of its build are in ``2026-12-24-bf_top-eco.rst``,
and release 1.0, signed off at both levels, in
``2026-12-24-release-signed.rst``.
The spare-cell rows of both levels and the ECO's routed round are in
``2026-12-24-spares.rst``: the first top run failed sign-off's electrical
check (four capacitance and 39 slew pins) and the first routed round a hold
check, and their slack figures were overwritten by the runs after them.
Release 1.1 is in ``2026-12-24-release-1.1.rst``.
The metal change of release 1.2 is in ``2026-12-24-eco-route.rst`` (the
patch's trial routes, whose DRC column counts the router's markers) and
``2026-12-24-release-1.2-trial.rst`` (its run in the patched copy, with
sign-off figures); its release run, whose hand-off failed, is in
``2026-12-25-release-1.2.rst``, and the release run at ``714f310``, which
signs it off, in ``2026-12-25-release-1.2-signed.rst``. The row "flattened
DRC" is the kit's main deck on the merged GDS of the top
(``2026-12-25-drc-flat.rst``), whose DRC column counts the markers at the
abutted SRAM pairs; its timing columns were not run.
The first layout of release 1.3 (``2026-12-25-release-1.3-first.rst``)
failed sign-off's electrical check on one SRAM input of the top, and four
checks of its top run were not judged; its figures are sign-off's. Release 1.3 and
the flattened DRC of its merged top are in ``2026-12-25-release-1.3.rst``.
The correlation of the flow's global route with sign-off on release 1.3,
which sets the margins of release 1.4, is in ``2026-12-25-correlation.rst``,
the cause of the extra rules' M2.c1 markers in ``2026-12-25-m2c1.rst``, and
the first layouts of release 1.4 (T1, P1, T2 and the top's ECO trials P2 to
P4) in ``2026-12-25-release-1.4-first.rst``, with sign-off figures. The
reset window trials of the bench are in ``2026-12-26-reset-window-test.rst``,
and the layouts D1 to D3 and the release run of 1.4 in
``2026-12-26-release-1.4.rst``, with sign-off figures.
