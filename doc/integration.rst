..
   ===========================================================================
   integration.rst   Integration notes of bf_top for the chip
   ===========================================================================

=====================================
Morondava-BF chip integration notes
=====================================

1. Design
=========

Morondava-BF is handed to the chip as one hard macro, ``bf_top``, of
2,500 x 1,250 um on IHP SG13G2. It contains four copies of the hardened tile
``bf_tile``, eight two-port sample buffers, two single-port delay tables and
the shared logic. The chip places eight copies of ``bf_top``. Ports, registers
and their behaviour are given in "Morondava-BF ports and registers", and the
function, timing schedule and floorplan in "Morondava-BF receive beamformer
datasheet".

Release 1.0 is signed off at both levels: the tile and the top each pass
their whole sign-off run, and flat timing of the top across its tiles
passes (Release run at 5ae38c3, 2026-12-24). Each figure here names the
run that gave it. The
views are written from the final databases of that run (section 8), and the
manifest beside them names the commit.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is a 2:1 rectangle with its long edges north and south. Its
lower left corner is the origin of every position in this document. The
sizes are given in the following table.

====================  ====================  ===============================
Item                  Size                  Note
====================  ====================  ===============================
Outline of bf_top     2,500 x 1,250 um      die area 3,125,000 um2
Core of bf_top        2,490.24 x 1,239.84   4.80 um inside the west and
                      um                    east edges, 3.78 um inside the
                                            south and north edges
Outline of bf_tile    579.36 x 646.38 um    placed R0 at x = 31.68 +
                                            619.20 t, y = 209.58 um
====================  ====================  ===============================

2.2 Pins of bf_top
------------------

Each interface has its own edge, next to the logic that serves it. Signal
pins are 0.24 x 0.96 um on Metal2 at the north and south edges and
0.96 x 0.24 um on Metal3 at the east and west edges, on the routing tracks,
and every bus keeps its bit order along the edge. The pins are placed as
given in the following table, with positions along the edge taken from the
abstract.

================================================  ======  ======  =====  =============================
Ports                                             Edge    Layer   Pins   Range along the edge
================================================  ======  ======  =====  =============================
``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``    south   Metal2  4      x = 16.32 to 53.76 um, in
                                                                         this order from the west
``out_iq``, ``out_tag``, ``out_valid``,           south   Metal2  38     within 120 um of the centre,
``tx_line_start``                                                        between the delay tables
``adc_data``, ``adc_valid``                       north   Metal2  129    lane L over the buffer pair
                                                                         of tile L/2; ``adc_valid`` at
                                                                         x = 1,250.40 um
``s_axi_*``                                       east    Metal3  108    y = 10.92 to 190.68 um
``test_mode``, ``scan_en``, ``scan_in``,          west    Metal3  46     y = 216.30 to 840.00 um, in
``scan_out``                                                             front of tile 0
================================================  ======  ======  =====  =============================

The clock pin ``clk`` is at x = 16.32 um on the south edge, at the
southwest corner where the chip's clock spine ends. The exact position of
every pin is in the abstract (section 8).

2.3 Pins of bf_tile
-------------------

The tile is handed over as part of the top and is not placed by the chip.
Its views are included because the top's netlist and timing model refer to
them. Its pins are on Metal2 at the north edge (sample buffer reads, 50
pins) and south edge (feeds, sums, clock and reset, 82 pins), and on Metal3
at the west edge (test and scan, 10 pins). Its supply pins are horizontal
Metal5 straps.

3. Power
========

The supply pins of ``bf_top`` are its TopMetal1 straps, which run vertically
over the whole height of the die. The chip connects its TopMetal2 grid to
them through TopVia2. TopMetal2 carries nothing of the block and is left to
the chip. The straps are given in the following table.

=========  =============  ===========  ===========================================
Net        Straps         Width        Position of the west edge
=========  =============  ===========  ===========================================
VSS        33 full        4.00 um      x = 21.70 + 75.60 k um, k = 0 to 32
VDD        33 full        4.00 um      x = 59.50 + 75.60 k um, k = 0 to 32
=========  =============  ===========  ===========================================

A few shorter TopMetal1 straps over the margins and two tile channels are
pins of the same nets. The SRAM supplies ``VDD!`` and ``VDDARRAY!`` are
joined to ``VDD`` and ``VSS!`` to ``VSS`` inside the block, so the block has
one supply and one ground.

The specification's limit of 3% static IR drop per rail is shared between
the levels, since their drops add: 1.5% for the tile and 1.5% for the top.
Each level was judged with the feed points that its parent gives it. The
top's straps were fed only at their ends on the north and south die edges
(y = 2 and 1,248 um), because the chip's grid above the block was not known.
A TopMetal2 grid that crosses the straps feeds them at more points, so this
assumption overstates the top's drop. The drop of the chip's own grid down
to the straps is outside both shares. The measured drops are given in the
following table.

=========  ==========  ==================  ===================================================
Level      Limit       Measured            Run
=========  ==========  ==================  ===================================================
bf_tile    1.5%        0.060% (0.72 mV)    Release run at 5ae38c3, tile sign-off
bf_top     1.5%        0.53% (6.4 mV)       Release run at 5ae38c3, top sign-off
=========  ==========  ==================  ===================================================

4. Clocks
=========

The block has two clock pins at the southwest corner. ``reg_clk`` (70 MHz)
must be divided from the same source as ``clk`` (140 MHz), with rising edges
aligned at the pins, so that every ``reg_clk`` rising edge is also a ``clk``
rising edge. Sign-off treats the two as related clocks with equal source
latency, so any offset that the chip leaves between the two pins comes out
of the margins of the paths between the two domains. In scan shift both
pins run at 25 MHz.

The block builds its own distribution from each pin: a trunk up the west
margin and along the strip under the tiles, repeated branches to taps in
each region, and padding that brings every tap group, the SRAM clock pins
and the tiles to a common arrival. ``reg_clk`` is padded to the arrival of
``clk``. The figures of the flat timing check (``make flat-timing``, both
levels' final netlists with sign-off parasitics) are given in the following
table, from the pin to the registers of all levels.

========================================  ===========  ===========  ==========
Figure                                    Slow         Fast         Limit
========================================  ===========  ===========  ==========
Latest insertion, ``clk``                 3.442 ns     1.421 ns     5.1 ns
Mean insertion, all ``clk`` registers     3.160 ns     1.296 ns     none
Mean insertion, top's ``clk`` registers   3.182 ns     1.314 ns     none
Mean insertion, ``reg_clk`` registers     3.259 ns     1.344 ns     none
Port registers of ``clk``                 3.058 to     1.268 to     none
                                          3.212 ns     1.330 ns
Skew, all ``clk`` registers               0.360 ns     0.152 ns     0.6 ns
========================================  ===========  ===========  ==========

The figures come from the flat timing check of the release run (Release
run at 5ae38c3, 2026-12-24), and the port registers' range is the mean
of all registers plus the least and greatest offsets that the same run
lists for them. The port budgets count from the clock arrival at a register
near the mean of the top's own registers in the constraints. The chip
should therefore balance its registers that face the block's ports against
3.18 ns (slow) and 1.31 ns (fast) of ``clk`` insertion, and 3.26 ns and
1.34 ns of ``reg_clk`` insertion.

5. Resets
=========

Both resets are active low. Each may assert at any time and is released
inside the block through a two-stage synchronizer of its own clock, so the
chip needs no synchronizer of its own. Both clocks must run while either
reset is asserted. The minimum lengths are given in the following table.

===============  ============================  ===========================================
Reset            Minimum length                Timing at the pin
===============  ============================  ===========================================
``rst_n``        8 ``clk`` rising edges        pin to the synchronizer within one ``clk``
                                               period, no hold check
``reg_rst_n``    4 ``reg_clk`` rising edges    pin to the synchronizer within two ``clk``
                                               periods, no hold check
===============  ============================  ===========================================

A line start must come at least 16 ``clk`` cycles after ``rst_n`` rises. In
test mode the synchronizers are bypassed and the reset pins act directly on
the registers, so the tester must drive them as data.

6. Test
=======

6.1 Scan
--------

Scan is full scan with mux-D flip-flops. ``test_mode`` = 1 bypasses the reset
synchronizers and opens every clock gate, and ``scan_en`` = 1 selects shift.
In functional operation the chip holds both at 0. Shift runs at 25 MHz on
both clock pins. Every chain stays within one clock domain and none is
inverted. The chains are given in the following table.

=====================  ===========  ===============  =====================================
``scan_in[n]``,        Clock        Flip-flops       Path
``scan_out[n]``
=====================  ===========  ===============  =====================================
n = 0 to 15            ``clk``      474 or 475       tile n/4, its chain n mod 4
n = 16 to 20           ``clk``      330 or 331       top registers by location
n = 21                 ``reg_clk``  260              register bus
=====================  ===========  ===============  =====================================

The longest chain loads in 475 cycles, 19.0 us at 25 MHz. The chain lengths
come from the scan shift simulation (``make scan-shift-bf_top``), which
shifted a pattern through all 22 chains of the placed top and passed in the
release run (Release run at 5ae38c3, 2026-12-24).
It was not run on the routed netlist. The shift constraints leave a quarter
of the 40 ns period to the tester on every pin, and the functional
constraints leave half a ``clk`` period on the test pins.

6.2 SRAM pins
-------------

The SRAMs are in no scan chain, and their built-in test pins are not
reachable from the block's ports. Every pin that the design does not use is
tied as given in the following table, and the delay pins are tied high as
the kit's SRAM datasheet requires.

=========================================  ================  =======================================
Pins                                       Tied to           Macro
=========================================  ================  =======================================
``A_DLY``, ``B_DLY``                       1                 all
``*_BIST_EN``, ``*_BIST_CLK``,             0                 all, both ports of the sample buffers
``*_BIST_MEN``, ``*_BIST_WEN``,
``*_BIST_REN``, ``*_BIST_ADDR``,
``*_BIST_DIN``, ``*_BIST_BM``
``A_REN``                                  0                 sample buffers (port A only writes)
``A_BM``                                   all ones          sample buffers
``B_WEN``, ``B_DIN``, ``B_BM``             0                 sample buffers (port B only reads)
=========================================  ================  =======================================

The delay tables can be written and read over AXI4-Lite while acquisition
is idle, which is the only test access to their contents. The sample
buffers can be tested only through the datapath.

7. Keep-outs
============

The abstract of ``bf_top`` closes every layer from Metal1 to TopMetal1 over
the whole outline, so the chip routes over the block on TopMetal2 alone and
reaches the signal pins from outside the outline. The block has no halo of
its own. Its core is 4.80 um and 3.78 um inside the outline, and that margin
holds only the pins and the TopMetal1 straps, which reach the outline at the
north and south edges. Chip cells and wires must keep the kit's spacing from
the pin shapes and the strap ends at the outline.

The keep-outs inside the block (placement blockages in front of the SRAM
pins, soft blockages in the tile channels and under the delay tables) are
part of its layout and need nothing from the chip.

8. Hand-off views
=================

8.1 Files
---------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/bf_tile`` and ``build/handoff/bf_top`` and runs no flow
stage. It fails when any source is missing, when the top's GDS does not hold
the tile and both SRAMs with their layout, and when the tile's views are
newer than the top's database. The files are given in the following table,
with LEVEL for ``bf_tile`` or ``bf_top``.

=============================  ==========================================================
File                           Contents
=============================  ==========================================================
LEVEL.gds                      layout, the top's with the tiles and the SRAMs
LEVEL.lef                      abstract, the tile's copied from its views and the top's
                               written with ``write_abstract_lef -bloat_occupied_layers``
LEVEL_slow.lib,                timing model at 1.08 V 125 C, 1.20 V 25 C and
LEVEL_typ.lib,                 1.32 V -40 C, each corner written in a session of its own
LEVEL_fast.lib
LEVEL.v                        netlist without physical-only cells
LEVEL_pg.v                     netlist with supply pins and every cell
LEVEL_rcx_nom.spef             parasitics with the kit's default extraction rules,
                               the ones that the flow and sign-off use
LEVEL_magic_min.spef,          parasitics with the kit's three rule sets made with open
LEVEL_magic_nom.spef,          tools
LEVEL_magic_max.spef
LEVEL_func.sdc,                constraints of the functional and the scan shift mode
LEVEL_shift.sdc
manifest.txt                   commit, size and sha256 of every file, and the views
                               that rest on an estimate
=============================  ==========================================================

Sign-off timed the slow and fast corners with the default extraction, its
capacitance scaled by 1.12 and 0.88 through the SPEF's ``*C_UNIT`` line. Its
files are not copied, because they are not corners of the kit. The three
open-tool rule sets gave 2.4 to 3.0 times the wire capacitance of the
default set on the tile and were used by no timing figure of this project.

8.2 What the views leave out
----------------------------

The views leave out the following, which the chip must allow for.

* The abstracts carry no antenna figures, so a chip wire that ends on a
  block pin is checked for antennas only on the merged layout.
* The timing models hold interface arcs only. The top's model is written
  around the tile's model and the kit's SRAM models, so no path inside a
  tile is in it, and it carries no power data and no slew or capacitance
  limits.
* The fast SRAM models are characterized at -55 C and the fast cells at
  -40 C.
* The GDS holds no metal fill, which is left to the chip's fill step.
* Each level's SPEF covers its own nets. The tiles' parasitics are in the
  tile's SPEF, to be read once for each of ``u_tile0`` to ``u_tile3``.
* The SDCs source ``sdc.tcl`` of the sign-off tool for ``at_mean_arrival``,
  which gives each budget the clock pin of the register nearest the mean
  clock arrival as its reference. Without that tool the reference must be
  set by hand (section 4).

9. Open misses
==============

The project's pending list is empty: no check of either level's sign-off
and no check of the project's own is open (Release run at 5ae38c3,
2026-12-24). The earlier release run at a19e14c left one capacitance pin
of the top and two flat-timing figures open; the top's ECO stage closed
them (ECO trials, 2026-12-24).


