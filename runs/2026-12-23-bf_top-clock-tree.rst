..
   ===========================================================================
   2026-12-23-bf_top-clock-tree.rst   Tap-based clock tree of bf_top
   ===========================================================================

==================================
bf_top clock tree, 2026-12-23
==================================

The placed top (views of the placed tile, ideal tile clock) was taken
through the clock-tree stage three times in its own work folder with
``do-cts`` on 3 threads. All figures are slow-corner clock arrivals from
estimated parasitics, so they are estimates.

Stock tree
==========

With the tiles' clock pins taken off ``clk`` and the stock tree builder on
the rest, the builder reported::

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 1799
   [INFO CTS-0101]  Average sink wire length 2391.05 um
   [INFO CTS-0102]  Path depth 12 - 13
   [INFO CTS-0207]  Dummy loads inserted 145

The top's 1,654 ``clk`` flops arrived between 2.50 and 3.96 ns, and the 260
``reg_clk`` flops between 2.13 and 2.94 ns. The flops that arrived late lie
in the north-east of the feeder strip (3.37 to 3.96 ns). The top's registers
sit in thin strips around the macros, which the builder's balanced topology
does not follow, and its buffers are legalized out of the keep-outs around
the SRAMs. Adding ``-obstruction_aware -balance_levels`` left the spread at
3.75 to 5.0 ns. A spread of 1.46 ns fails the 0.6 ns skew target and the
port-register window of the sign-off clock check.

Taps
====

``flow/bf_top/clock_tree.tcl`` now builds each clock's distribution itself.
A trunk runs from the clock pin along the free rows under the delay tables
to a hub at the die centre, and a wire with a repeater every 250 um runs
from the hub up the nearest channel to a tap in each region of 250 um of
width in the south, middle and north bands. SRAMs and each tile's clock pin
get taps of their own. The tree builder then builds only the local trees
(``-clk_nets`` with the tap nets), and ``flow/bf_top/clock.tcl`` pads each
tap with ``sg13g2_buf_4`` cells until every group reaches the latest one.
Tiles count with their mean insertion from the views, and SRAM pins are
scheduled 0.2 ns early.

The first tap trial ran its corridor at y = 175 um, between the tables and
the tiles. The legalizer moved the repeaters there to y = 7.6 um or into the
channels, because that strip is held to 40% density, and a pad delay taken
as 0.10 ns (0.124 ns measured) made the padding overshoot and chase its own
target, which rose from 4.27 to 5.58 ns over three rounds. With the
corridor under the tables and the measured pad delay, one round converged::

   clock_tree: clk has 31 taps
   clock_tree: reg_clk has 11 taps
   clock_tree: round 0, target 4.021 ns, 605 pad buffers, groups 4.001 to 4.373 ns
   clock_tree: groups from 4.001 to 4.373 ns; means clk 4.097 ns, reg_clk 4.125 ns

=======================  =====================  ===========================
Figure                   Stock tree             Taps
=======================  =====================  ===========================
clk flops, spread        2.50 to 3.96 ns        group means 4.00 to 4.37 ns
reg_clk mean - clk mean  -0.40 ns               +0.03 ns
Hold buffers at repair   816                    677
=======================  =====================  ===========================

The target of this trial was set by the tile taps, whose pin load in the
placed tile's view is the whole ideal clock net (the tap buffer took 1.2 ns
to drive it). With the routed tile's views the tile pins load only the
tile's root buffer, so the common arrival will be lower. The spread inside
each group (the local trees) and the flat skew over the tiles' registers
are measured by the flat timing script on the final databases, not here.
