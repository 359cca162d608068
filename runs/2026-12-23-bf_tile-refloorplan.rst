..
   ===========================================================================
   2026-12-23-bf_tile-refloorplan.rst   Tile outline from the floorplan area
   ===========================================================================

=======================================
bf_tile outline and routing, 2026-12-23
=======================================

The first tile outline (548.16 x 551.88 um) held the synthesized cells
without ABC's buffers at 58%. The tree of ``2026-12-23-bf_tile-cts.rst``
brought the cells to 78% of the core, and ``make final-bf_tile`` then
stopped in global routing after the repair at that stage. The first pass
had routed without overflow, but the incremental pass after repair did not::

   Total           170142         85509           50.26%             0 /  0 /  0
   [WARNING GRT-0704] Try reduce the layer adjustment from 30.000002% to 18%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Cause
=====

The placer starts from the floorplan database, not from the synthesized
netlist. Every flop of the kit has a reset pin, so the 1,860 flops without
reset each get a tie cell (13,500 um2), and scan replacement adds 27,500
um2. The floorplan database held 210,984 um2, which is 72% of the first
core, before repair and the tree added more. Four routing layers do not
carry that density.

Fix
===

The tile core is now sized so that the cells of the floorplan database fill
58% of it: 569.76 x 638.82 um, 1,187 sites by 169 rows, in an outline of
579.36 x 646.38 um. The aspect again lets the top's width rule and its stack
meet, and the top grows to 2,500 x 1,250 um (specification section 10.2).
The floorplan check now measures the start utilization on the floorplan
database::

   PASS utilization: cells at the floorplan (scan flops and tie cells in) 210984 um2 over core 363974 um2 is 58.0%, target 58.0%
   PASS utilization: placed cells 217454 um2 are 59.7% of the core, at most 80%

The figures before and after are given in the following table, at the slow
corner with OCV and uncertainty (ideal clocks before the tree).

=========================  ===================  ===================
Figure                     548.16 x 551.88 um   579.36 x 646.38 um
=========================  ===================  ===================
Placed WNS                 +0.61 ns             +0.50 ns
Cells after the tree       78%                  63%
WNS after the tree repair  -0.07 ns             +0.012 ns
Global route after repair  GRT-0232             0 overflow, 36% usage
WNS at global route        not reached          -0.33 ns (TNS -16.65 ns)
=========================  ===================  ===================

The slack at global route rests on the router's wire estimates, which the
closing notes of the sign-off tool report as about 0.6 ns pessimistic on
this kit before extraction. Detailed routing was started on this database;
its result is recorded in the table of runs.
