..
   ===========================================================================
   2026-12-23-bf_tile-cts.rst   Clock tree buffers of bf_tile
   ===========================================================================

====================================
bf_tile clock tree, 2026-12-23
====================================

The placed tile of ``2026-12-23-bf_tile-place.rst`` was taken through the
clock tree (``make cts-bf_tile``) with clusters of 8 sinks, buffers every
100 um, and the post-tree step of ``clock.tcl``, which reads the SDC again
with the tree built and repairs setup and hold.

First tree: legalization undoes the repair
===========================================

The tree builder chose sg13g2_buf_16 for every one of its 480 buffers, which
took 21,914 um2, 7.5% of the core, and brought the cells to 82% of it. Repair
reported a small miss, but the legalization after it moved cells by up to
273 um:

::

   final |  1 |  254 |  75 |  0 |  33 |  +0.7% |  -0.164 |  -4.1 |  -8.7 |  122 | ...
   total displacement      69760.1 u
   max displacement          272.6 u
   Design area 239303 um^2 82% utilization.

The post-tree step reported the slack before re-estimating the wires after
legalization, so it showed -0.16 ns. The same database read afresh, with
placement parasitics and the tree propagated, gave -2.16 ns and a TNS of
-574.62 ns at the slow corner. The worst path starts at ``in_select[16]``
and reaches the accumulator of element 9, lane a, through a 0.08 pF wire
that legalization had stretched.

Fix
===

``CTS_BUF_LIST`` was limited to sg13g2_buf_4 and sg13g2_buf_8, and the
post-tree step now re-estimates the wires before it reports. The tree then
used 479 sg13g2_buf_8 cells (11,298 um2), and legalization moved cells by
at most 68 um before repair and 44 um after it.

The two trees give the figures in the following table, read afresh from
each database at the slow corner for setup and the fast corner for hold.

=============================  ================  ================
Quantity                       sg13g2_buf_16     buf_4 and buf_8
=============================  ================  ================
Clock buffer area              21,914 um2        11,298 um2
Cell area                      239,303 um2       228,763 um2
Utilization of the core        82%               78%
Setup WNS                      -2.16 ns          -0.07 ns
Setup TNS                      -574.62 ns        -0.91 ns
Hold WNS                       +0.04 ns          +0.04 ns
Largest legalization move      273 um            68 um
=============================  ================  ================

The tile leaves the tree at 78% of its core. That is high for routing on
Metal2 to Metal4 and leaves little room for later repair, so the start at
58% of the synthesized area gives about 20 points less margin than its
figure suggests, because tie cells and scan flops come after it.

Not run: routing, and the views from the tree.
