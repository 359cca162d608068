..
   ===========================================================================
   2026-12-23-bf_tile-place.rst   First synthesis and placement of bf_tile
   ===========================================================================

====================================
bf_tile placement, 2026-12-23
====================================

The tile was carried through synthesis, floorplan, scan replacement, power
grid, global placement and placement repair at 140 MHz (``make ci-flow``),
with CORNERS = slow fast, OCV of 5% and the uncertainties of the
specification. The flow ran from a clean build folder in 1 min 55 s on four
threads: synthesis 15 s, floorplan 20 s, placement 70 s, and the checks the
rest.

Synthesis
=========

The first synthesis (ABC_AREA = 1) gave the counts in the following table.
The column for 48 elements comes from a trial synthesis of the same RTL with
``ELEMENTS`` = 48 in a scratch copy of the package, which the flow does not
keep.

===================================  ===============  ===============
Quantity                             ELEMENTS = 64    ELEMENTS = 48
===================================  ===============  ===============
Cells                                10,509           9,711
Cells without ABC buffers            9,983            9,215
Flip-flops                           1,899            1,571
Clock gates                          64               48
Cell area                            176,171 um2      156,837 um2
Cell area without ABC buffers        169,935 um2      150,247 um2
===================================  ===============  ===============

The area at 48 elements is 88% of that at 64, not 75%, because the read
multiplexers, rotators and the subarray sum do not shrink with the number of
elements.

Floorplan
=========

The core holds 169,935 um2 at 58%: 538.56 x 544.32 um (1,122 sites by 144
rows, 293,149 um2), with 4.80 um and 3.78 um of margin to the die of
548.16 x 551.88 um. Two steps add area before placement, as the following
lines of the floorplan logs show.

::

   2_1_floorplan.log:Design area 183420 um^2 63% utilization.
   2_4_floorplan_pdn.log:Design area 210984 um^2 72% utilization.

Every kit flop has a reset pin, so each of the flops without a reset gets a
tie cell of its own (about 1,860 cells, 13,500 um2). Scan replacement swaps
1,899 flops of 12.96 um width for sg13g2_sdfrbpq_1 of 16.80 um (27,500 um2).
Placement repair then brought the cells to 217,082 um2 (74%).

The four chains were stitched by location after global placement, with 474,
475, 475 and 475 flops.

Placement
=========

The placed tile (``3_6_place_repair_timing.odb``) has the timing given in
the following table, with ideal clocks and placement parasitics.

==========================  ==========  ===================================
Check                       Slack       Path
==========================  ==========  ===================================
setup, slow corner          +0.61 ns    ``in_select[17]`` to the
                                        accumulator of element 3, lane b
hold, fast corner           +0.05 ns    ``scan_in[0]`` to the first flop
                                        of chain 0
recovery, slow corner       +3.37 ns    ``rst_n`` to ``in_select[21]``
==========================  ==========  ===================================

The setup path is the accumulator update, a 32:1 read of the stored value
and the 20-bit addition, which arrive 5.97 ns after the clock edge.
Repair found no setup or hold violation. A global route of the placed
database with the flow's layer adjustment of 0.3 had no overflow, with 56%
of Metal2, 47% of Metal3 and 6% of Metal4 in use.

Checks
======

The flow's own checks found nothing after the floorplan and after
placement in either mode, and ``make check-floorplan`` passed every rule.
``make check-floorplan-bad``, which adds a second pin of ``smp_a[0]`` on the
south edge, gave the expected failure:

::

   FAIL pins: 143 pin shapes, 1 off their edges

``make early-bf_tile`` first failed sdc in both modes, since the tile's
sign-off configuration had no port entries yet:

::

   fail input_delay/func: feed_first, feed_hist[0], feed_hist[1] and 79 more:
     no [[timing.port]] gives input_ns (the SDC has [0, 1.429] ns as written at slow_1p08V_125C)

With the project's own budget for every tile port in that configuration
(1.429 ns both ways, sg13g2_buf_2 and 20 fF), the early run passed lock
(2 of 2), constrained (19 of 19), exceptions (3 of 3) and sdc (20 of 20),
with the verdict SIGNOFF PARTIAL.

Not checked here: the clock tree, which has a record of its own, routing,
antennas and IR drop. The views of ``make views-bf_tile`` were written from
this placement with an ideal clock, so they are estimates.

The picture ``bf_tile-place.png`` shows this placement with the Metal4 and
Metal5 straps, drawn by a KLayout LayoutView from the placed DEF.
