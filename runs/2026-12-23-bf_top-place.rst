..
   ===========================================================================
   2026-12-23-bf_top-place.rst   First placements of bf_top
   ===========================================================================

==================================
bf_top placement, 2026-12-23
==================================

The top was carried through synthesis, floorplan, scan replacement, power
grid and global placement at 140 MHz (``make place-bf_top``), with the
outline of 2,380 x 1,190 um of the floorplan section of the specification.
The tile was a black box with a temporary abstract and timing views, written
from an early placement of the tile at its outline of 548.16 x 551.88 um
(ideal clock inside the tile), so every figure below is an estimate. Global
routing was run on the placed database alone, with the flow's layer
adjustment of 0.3, to judge congestion.

Synthesis
=========

The top's own logic has the cell counts given in the following table, with
the tiles and the ten SRAMs as macros.

===================================  =========
Quantity                             Count
===================================  =========
Cells                                3,843
Cells without ABC buffers            3,653
Flip-flops                           1,846
Cell area without buffers            105,658 um2
===================================  =========

After placement the block holds 7,759 standard cells: 3,011 tie cells (one
for every tied SRAM input and every reset pin of a flop without reset),
1,097 buffers and delay cells from port buffering and repair, and the
scan flops.

First placement: global routing overflows
=========================================

The first placement met setup (worst slack +0.34 ns at the slow corner), but
global routing did not converge::

   Metal2          159472         52266           32.77%             1 /  3 / 2274
   Metal3          206884         85468           41.31%             5 /  1 / 2582
   Total           734999        213080           28.99%             9 /  7 / 5338
   [ERROR GRT-0116] Global routing finished with congestion.

Most of the congested gcells held nets of the register bus (``s_axi_*``,
the table bus to both tables and ``zone_start``). The AXI pins ran up the
east edge to the middle of the tile row, so the placer spread the register
bus over the 34 um east margin up to the buffer row (y = 332 to 1,039 um)
and pulled the sequencer north toward the feeders. The tile abstract blocks
every layer up to Metal5, so those buses could cross the tile row only in
the channels and margins.

Fence regions: global placement fails
=====================================

Exclusive regions for ``u_regs`` at the east end of the south band and
``u_sequencer`` between the tables stopped global placement::

   [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0400.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The regions were dropped.

Fix
===

The AXI pins were moved to the east edge of the south band (below the tile
row), the margins beside the tile row got soft blockages like the channels,
and the height beyond the least stack (45.40 um) went to the strip between
tiles and tables instead of being shared by three strips. The figures before
and after are given in the following table.

==============================  ==============  ==============
Figure                          Before          After
==============================  ==============  ==============
Global-route overflow           5,338           0
Wire length (global route)      1,846,108 um    1,261,440 um
Setup WNS, placed, slow         +0.34 ns        +0.29 ns
Setup WNS, global route, slow   not judged      -0.42 ns
Hold WNS, placed, fast          -0.01 ns        0.00 ns
==============================  ==============  ==============

The register bus now sits east of table 1 and at the east end of strip P2.
The sequencer still spreads between the south band and the buffer row
(mean y = 431 um), where its write pointer and slot meet the feeders.

Worst paths
===========

The worst setup path after placement is inside ``bf_sequencer``, from
``period`` to ``zone_next``: the saturating 16-bit increment
``period_next`` feeds six 16-bit compares with ``ZONE_START`` and the
count of those that hold, about 25 gates in one cycle (6.28 ns of 6.57 ns
placed, 6.99 ns with global-route wires). Its comment says that the
compare never follows the increment, but it does. Holding ``period_next``
in a register, which is possible since the zone is used only at the last
slot of a period, takes the increment out of the path. The next paths are
the SRAM reads: delay-table data to the table port (+0.71 ns after global
route, 5.52 ns of it the table's own clock-to-output) and buffer data to
the feeders (+0.87 ns). No wire is too long on these paths: the longest
transport nets (table ports to the tiles and the sums to the collector)
have more than 1 ns to spare.

``signoff run --early`` on the placed database passed lock, sdc,
constrained and exceptions (SIGNOFF PARTIAL) once port entries for the
test ports, the clocks and resets and the shift mode were added to the
sign-off configuration of the top. Without them the sdc check fails on
those ports, since the specification's limits name only the functional
interfaces.

Not run or unchecked
====================

- The tile views are temporary; the real ones come from the tile's own flow.
- The top's six scan chains are not stitched yet, so their outputs are
  still tied low and shift timing of those chains is unjudged.
- Clock tree, detailed routing and DRC were not run.
- The layout picture ``bf_top-place.png`` shows the placement after the fix.

Larger outline: the register bus answer
=======================================

With the tile at 58% of its floorplan area (``2026-12-23-bf_tile-refloorplan.rst``)
the outline grew to 2,500 x 1,250 um, and the zone compare of the sequencer
was registered. The placed top then missed setup on paths from the table
ports' answer in the clk domain to the read data register of the bus, which
have one clk period::

   Startpoint: g_table[1].u_table_port.bus_ack$_DFFE_PN0P_
   Endpoint: u_regs.s_axi_rdata[11]$_DFFE_PN0P_
                                    -1.50   slack (VIOLATED)

The acknowledge passed six gates of the bus state machine and the read-data
select before the register, 1.5 mm from table 1. ``bf_regs`` now registers
the acknowledge, error and read data of both tables before any logic, which
adds one register-clock cycle to a table access. All testbench runs still
pass. The placed top then met setup with +0.60 ns and no negative endpoint.
The worst paths left are the tile's scan outputs, which are timed against
the half-period budget of the test pins.
