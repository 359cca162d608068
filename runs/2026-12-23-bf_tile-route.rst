..
   ===========================================================================
   2026-12-23-bf_tile-route.rst   First detailed routing of bf_tile
   ===========================================================================

====================================
bf_tile detailed routing, 2026-12-23
====================================

The tile of ``2026-12-23-bf_tile-refloorplan.rst`` (58% at the floorplan,
clock tree built, no global-route overflow) was taken into detailed routing
with ``make final-bf_tile`` on 6 threads. The run was still in the router
when the work stopped, so it has no final database, GDS or sign-off run.

The violation count after each optimization iteration was::

   8489 4004 3833 1020 528 433 380 270 266 189 164 148 148 133 122 102 92 220 80

The last report before the stop placed nearly all of them on Metal2::

   Viol/Layer      Metal2 Metal3 Metal4
   Metal Spacing       51      1      2
   Short               24      0      2

Metal2 carried 235,707 um of wire against 77,344 um on Metal4, after the
first iterations. The global router had one adjustment of 0.3 on every layer
(``flow/lib/fastroute.tcl``), so it planned Metal2 as fully as the others,
while Metal2 also carries the cell pins. The closing notes of the sign-off
tool report that adjustments of 0.65 on Metal2 and 0.15 above, with no
Metal5, took under half the routing time on this kit. That change is the
fix for the next run. It has not been run yet.
