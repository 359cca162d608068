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

Release 1.1 is signed off at both levels: the tile and the top each pass
their whole sign-off run, and flat timing of the top across its tiles
passes (Release run at dfaf387, 2026-12-24). It adds spare cells at both
levels (section 7.2) and hand-off views that need none of this project's
tools (section 8) to release 1.0. Each figure here names the run that gave
it. The
views are written from the final databases of that run (section 8), and the
manifest beside them names the commit.

Release 1.2 changes the tile's output saturation in its metal and via layers
alone and is signed off at both levels at commit 714f310 (section 10). The
merged layout of releases 1.0 to 1.2 breaks two of the kit's rules where the
sample buffer SRAMs abut; sign-off does not count those markers (section 9).

Release 1.3 respins every mask of both levels from the RTL, which now
carries the saturation of release 1.2, and parts the sample buffer SRAMs of
each pair by 2.10 um. The outline, pins and pin order of both levels are
those of release 1.2 (section 11).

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
Outline of bf_tile    579.36 x 612.36 um    placed R0 at x = 31.68 +
                                            619.20 t, y = 241.50 um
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
bf_tile    1.5%        0.085% (1.02 mV)    Release run at dfaf387, tile sign-off
bf_top     1.5%        0.55% (6.6 mV)      Release run at dfaf387, top sign-off
bf_tile    1.5%        0.071% (0.85 mV)    Release run of 1.3, tile sign-off
bf_top     1.5%        0.53% (6.3 mV)      Release run of 1.3, top sign-off
bf_tile    1.5%        0.064% (0.77 mV)    Release run of 1.4, tile sign-off
bf_top     1.5%        0.42% (5.1 mV)      Release run of 1.4, top sign-off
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
Latest insertion, ``clk``                 3.573 ns     1.446 ns     5.1 ns
Mean insertion, all ``clk`` registers     3.236 ns     1.314 ns     none
Mean insertion, top's ``clk`` registers   3.269 ns     1.331 ns     none
Mean insertion, ``reg_clk`` registers     3.251 ns     1.333 ns     none
Port registers of ``clk``                 3.161 to     1.288 to     none
                                          3.371 ns     1.345 ns
Skew, all ``clk`` registers               0.473 ns     0.166 ns     0.6 ns
========================================  ===========  ===========  ==========

The figures come from the flat timing check of the release run of 1.4
(runs, 2026-12-26-release-1.4), and the port registers' range is the mean
of all registers plus the least and greatest offsets that the same run
lists for them. The port budgets count from the clock arrival at a register
near the mean of the top's own registers in the constraints. The chip
should therefore balance its registers that face the block's ports against
3.21 ns (slow) and 1.33 ns (fast) of ``clk`` insertion, and 3.27 ns and
1.35 ns of ``reg_clk`` insertion. Release 1.1 and 1.2 gave 3.27 ns and
1.35 ns of ``clk`` and 3.34 ns and 1.38 ns of ``reg_clk`` insertion.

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
both clock pins, and every flip-flop shifts on the rising edge of its pin.
Every chain stays within one clock domain and none is inverted. The chains
of release 1.4 are given in the following table. The register bus chain
holds one flop less than in releases 1.1 to 1.3.

=====================  ===========  ===============  =====================================
``scan_in[n]``,        Clock        Flip-flops       Path
``scan_out[n]``
=====================  ===========  ===============  =====================================
n = 0 to 15            ``clk``      474 or 475       tile n/4, its chain n mod 4
n = 16 to 20           ``clk``      330 or 331       top registers by location
n = 21                 ``reg_clk``  259              register bus
=====================  ===========  ===============  =====================================

The longest chain loads in 475 cycles, 19.0 us at 25 MHz. The shift
constraints leave a quarter of the 40 ns period to the tester on every pin,
and the functional constraints leave half a ``clk`` period on the test pins.
The spare flip-flops (section 7.2) are in no chain.

The order of every chain is in the hand-off as ``LEVEL_scan_chains.txt``
(section 8), traced from the final database through buffers, delay cells
and inverters. Its header lines state the format. Each chain opens with a
line that gives its ports, length, inversion, clock pin and edge, and is
followed by one line per flip-flop in shift order, position 1 nearest
``scan_in[n]``. A bit applied at ``scan_in[n]`` appears at ``scan_out[n]``
after as many shift cycles as the chain has flip-flops. In the top's list
each of chains 0 to 15 is one segment, the tile's chain as listed in full
in ``bf_tile_scan_chains.txt``. Each flip-flop's clock pin is traced back
through the clock tree and the clock gates. The header counts the scan
flip-flops outside every chain, and the list is not written when any of
them is not a spare with both scan inputs tied low.

The scan shift check (``make scan-shift-bf_tile``, ``make
scan-shift-bf_top``) simulates each level's final netlist with the shift
clock on both clock pins and every functional input unknown. It shifts a
pseudo-random pattern through all chains at once, measures each chain's
length and inversion from the returned stream, and fails unless both equal
the list. Buffers, hold buffers and delay cells on the scan paths are
modelled without delay, and fill cells, decoupling cells and antenna diodes
as empty cells. In the release runs of releases 1.1 (at dfaf387) and 1.3
all four chains of the tile and all 22 of the top shifted at their listed
lengths, and each level's 20 spare flip-flops were outside every chain.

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

7. Keep-outs and spare cells
============================

7.1 Keep-outs
-------------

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

7.2 Spare cells
---------------

Each level holds 20 clusters of spare cells for changes in the metal
layers alone, 320 cells per level. A cluster contains two NAND2, two NOR2,
two inverters, a buffer, a 2:1 multiplexer, an AOI21, an OAI21, an XOR2 and
a scan flip-flop with reset (``sg13g2_sdfrbpq_1``), with two tie cells of
each polarity holding every input, so that no tie drives more than the
kit's fanout limit of 8. Outputs are open. The clusters lie on a
grid over the standard-cell area and closer together at the likely places
of a late change, as given in the following table (specification, section
10.8).

=======  ==============================================  ===============================================
Level    Grid                                            Further clusters
=======  ==============================================  ===============================================
Tile     3 x 4, pitch 189.9 x 151.2 um, 12 clusters      4 at the rounding and saturation, 4 at the
                                                         subarray accumulator
Top      8 x 4, pitch 311.3 x 310.0 um, 12 clusters in   2 each at the register block, the sequencer,
         the south and north bands                       the feeders and the collector
=======  ==============================================  ===============================================

A spare flip-flop is clocked (the tile's ungated ``clk``, at the top the
nearest tap of ``clk``, or of ``reg_clk`` beside the register block), has
RESET_B tied high and D, SCD and SCE tied low, and is in no scan chain. The
combinational spares and the ties are ``dont_touch`` in the databases. A
change that uses a spare gate breaks its input from the tie and joins its
output in metal. Every level's list of spares (instance, cell, location,
tied inputs with the net of each tie) is in the hand-off as
``LEVEL_spares.txt`` (section 8.1). Every spare of release 1.4 is free.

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
LEVEL_slow.spef,               parasitics that sign-off timed at the slow, typical and
LEVEL_typ.spef,                fast corner, copied from the sign-off run of the final
LEVEL_fast.spef                database
LEVEL_func_CORNER.sdc,         constraints of the functional and the scan shift mode at
LEVEL_shift_CORNER.sdc         CORNER (``slow``, ``typ`` or ``fast``), with the reference
                               pins of that corner
LEVEL_timing_check.txt         worst slack from the hand-off files with the project's and
                               the hand-off constraints, beside sign-off's figures
LEVEL_scan_chains.txt          every scan chain in shift order with its ports, clock and
                               edge (section 6.1)
LEVEL_spares.txt               every spare cell with its location, tied inputs and clock
                               (section 7.2)
manifest.txt                   commit, size and sha256 of every file, and the views
                               that rest on an estimate
=============================  ==========================================================

Sign-off extracts each level with the kit's default rules and times the
slow and fast corners with the capacitance scaled by 1.12 and 0.88 through
the SPEF's ``*C_UNIT`` line, and the typical corner unscaled. The hand-off
SPEFs are these files of that run. They are copied only when sign-off's
report names the sha256 of the final database that the other views come
from, and when no copied SPEF is newer than the report.

Every port budget counts from the clock pin of the register nearest the
mean clock arrival of its clock. The project's constraints find that pin
with a procedure of the sign-off tool, in a session of one corner with
that corner's parasitics, and the register differs between corners. The
hand-off step resolves the pins in the same way, in one OpenROAD session
for each level, mode and corner, on the final database with that corner's
cell, SRAM and (for the top) tile models and sign-off's SPEF of the corner.
It then writes the project's SDC with each budget's reference as a fixed
pin (``-reference_pin``). The header of each SDC names the commit, the
database, the corner and the pin of each clock. The SDCs read with the
hand-off files and the kit's libraries alone. The tile's SDCs do not set
propagated clocks, and the top's set them only where ``clock_tree_built``
is set, so a session that times the routed block must propagate every
clock itself.

``make handoff`` then times each level in both modes at the slow, typical
and fast corners, in a plain OpenROAD session that reads ``LEVEL_pg.v``, the
level's SPEF of the corner and the kit's LEF and Liberty, and for the top
also the tile's LEF and timing model from ``build/handoff/bf_tile``. Each
mode and corner is timed twice, once with the project's SDC and once with
the hand-off SDC. The session is set up as sign-off's is, with the
libraries given in the following table. In both the SPEF is read before
and after the SDC, every clock is propagated, timing is on-chip variation
with the SDC's 5% derates, and recovery, removal and clock gating checks
are on.

======  ====================================  ========================  =================  =================
Corner  Cells                                 SRAMs                     Tile (top only)    Parasitics
======  ====================================  ========================  =================  =================
slow    ``sg13g2_stdcell_slow_1p08V_125C``    ``slow_1p08V_125C``       ``bf_tile_slow``   ``LEVEL_slow``
typ     ``sg13g2_stdcell_typ_1p20V_25C``      ``typ_1p20V_25C``         ``bf_tile_typ``    ``LEVEL_typ``
fast    ``sg13g2_stdcell_fast_1p32V_m40C``    ``fast_1p32V_m55C``       ``bf_tile_fast``   ``LEVEL_fast``
======  ====================================  ========================  =================  =================

The netlist with every cell is read because the SPEF also loads the
antenna diodes, which ``LEVEL.v`` leaves out. The worst setup and hold
slack of the two SDCs must agree within 0.000001 ns, and the constraints
as the timer holds them (``write_sdc``) must be equal line for line, or
the step fails. Both sessions read the same files with the same reference
pins, so the timer computes the same numbers, and the tolerance covers
only the last printed digit. The comparison of the constraints also
catches a budget that is not on the worst path, which moves no worst
slack. ``LEVEL_timing_check.txt`` gives both slacks beside sign-off's
figure of the same mode and corner from its report, and their difference.
The tile is timed alone with its own SDC, as sign-off times it, and the
top sees the tiles through their timing models, as sign-off at the top
does. ``make handoff-timing-bad`` removes the hold budget of the tile's
feed inputs from a copy of ``bf_tile_func_slow.sdc`` and passes only when
the check fails on it.

8.2 Pin limits and leakage of the top's model
---------------------------------------------

Each corner's model of ``bf_top`` gives every signal input a
``max_transition`` and every output a ``max_capacitance``, so that the chip
holds its drivers and loads to what the block's sign-off assumed. The
figures are taken in the liberty session of that corner
(``scripts/liberty_limits.tcl``), after the model is written, with the
corner's cell, SRAM and tile Liberty and the block extracted as sign-off
extracts it. The drivers and loads of the functional constraints are
applied there (``sg13g2_buf_2`` on every input, 20 fF on every output), and
case analysis is taken off the test inputs, because the limits are
electrical and hold in both modes. The rule for each kind of pin is given
in the following table.

=========================  ===========================  =================================================
Pins                       Attribute                    Figure
=========================  ===========================  =================================================
``clk``, ``reg_clk``       ``max_transition``           the lesser of the limit at the root buffer's
                                                        input and 0.150 ns, sign-off's limit on register
                                                        clock pins, because the model's insertion delay
                                                        holds only for a sharp edge at the root
Data, reset and test       ``max_transition``           the least limit that the timer applies at the
inputs, ``scan_in``                                     cells on the port's net (first cell and any
                                                        antenna diode), and any ``set_max_transition`` of
                                                        the SDC
Inputs without a load      ``max_transition``           ``default_max_transition`` of the corner's cell
                                                        library (``s_axi_araddr[1:0]``,
                                                        ``s_axi_awaddr[1:0]``)
Outputs, ``scan_out``      ``max_capacitance``          ``max_capacitance`` of the driving cell at the
                                                        corner, less the block's own load on the net
                                                        (pin and extracted wire capacitance), rounded
                                                        down to 0.1 fF, and any ``set_max_capacitance``
                                                        of the SDC
Outputs driven by a tie    ``max_capacitance``          ``default_max_capacitance`` of the corner's cell
cell                                                    library, less the own load as above
                                                        (``s_axi_bresp[0]``, ``s_axi_rresp[0]``)
``VDD``, ``VSS``           none                         supply pins
=========================  ===========================  =================================================

Every input cell of the kit carries 2.5074 ns, so every input other than
the clocks has that limit at all three corners. The driving cells of the
kit have the same capacitance limits at every corner, and the output
figures differ between corners only through the extracted wire, which is
scaled by 1.12 at slow and 0.88 at fast. The scan pins follow the rule of
their direction, since the functional and the shift constraints set the
same drivers and loads. The step fails when the two differ, when an
input's figure is below the transition that the constraints' driver gives
at that pin, or when an output's figure is below its ``set_load``, because
the block's own sign-off would then not hold. Representative figures are
given in the following table.

====================  =================  ===========  ===========  ===========
Pin                   Rule               Slow         Typical      Fast
====================  =================  ===========  ===========  ===========
``clk``               clock              0.1500 ns    0.1500 ns    0.1500 ns
``adc_valid``         input              2.5074 ns    2.5074 ns    2.5074 ns
``rst_n``             input              2.5074 ns    2.5074 ns    2.5074 ns
``scan_en``           input              2.5074 ns    2.5074 ns    2.5074 ns
``out_valid``         output             0.2855 pF    0.2870 pF    0.2886 pF
``out_iq[0]``         output             0.2867 pF    0.2881 pF    0.2895 pF
``s_axi_rdata[5]``    output             0.1513 pF    0.1672 pF    0.1832 pF
``scan_out[3]``       output             0.2437 pF    0.2497 pF    0.2558 pF
``s_axi_bresp[0]``    tie cell           0.2975 pF    0.2977 pF    0.2980 pF
====================  =================  ===========  ===========  ===========

``s_axi_rdata[5]`` has the least capacitance left of all outputs, because
its driver already carries 149 fF of its own net at slow. The largest
transition that the constraints' driver gives at an input is 0.849 ns
(``scan_in[16]``, slow).

The model's ``cell_leakage_power`` is the sum of three parts at the model's
corner. The top's own cells (spare, fill, decoupling and antenna cells
included) and the ten SRAMs are summed in the liberty session from the
kit's Liberty of the corner. The tile's model carries no leakage, so each
tile's figure is summed from the tile's final database with the kit's cell
Liberty of the same corner, in a session of its own ahead of the top's,
and counted once for each of the four tiles. The leakage is given in the
following table in uW (the model gives pW).

=============  ===========  ===========  ===========
Part           Slow         Typical      Fast
=============  ===========  ===========  ===========
Top cells      24.32        38.98        139.4
SRAMs          6.43         1.03         2.75
Tiles (4)      60.34        39.37        128.1
Total          91.09        79.39        270.2
=============  ===========  ===========  ===========

The fast figures exceed the slow ones because the kit's fast cell library
gives several times the leakage of its slow one, although it is
characterized at -40 C. The figures come from ``make handoff`` in the
release run of release 1.1, spare cells included. The models read without warnings in OpenSTA
(``read_liberty``) and in Yosys (``read_liberty -lib``).

8.3 What the views leave out
----------------------------

The views leave out the following, which the chip must allow for.

* The top's abstract carries no antenna figures, so a chip wire that ends
  on a block pin is checked for antennas only on the merged layout. The
  tile's abstract gives its inputs' gate area for the top's own check
  (specification, section 10.5), which the chip does not need.
* The timing models hold interface arcs only. The top's model is written
  around the tile's model and the kit's SRAM models, so no path inside a
  tile is in it. Its pin limits and leakage are given in section 8.2, and
  it carries no internal or switching power.
* The fast SRAM models are characterized at -55 C and the fast cells at
  -40 C.
* The GDS holds no metal fill, which is left to the chip's fill step.
* Each level's DRC checked that level alone and passed with the kit's main
  and extra rules (Release runs at 5ae38c3, dfaf387 and of 1.3). The tile's
  run covered its whole layout. The top's run treated the tiles and the
  SRAMs as black boxes and kept, inside each tile outline, only the tile's
  Metal5 straps and the Metal2 and Metal3 at its pins, so the spacing of the
  top's wires to the rest of the tile's layout near its outline was not
  checked there. The kit's main deck on the merged GDS, with the tiles' and
  the SRAMs' whole layouts in place (``make drc-flat``), found 100 markers
  where the sample buffer SRAMs of release 1.2 abut (section 9) and
  none on releases 1.3 and 1.4 beyond the 8 that the table SRAM's layout
  gives alone (release runs of 1.3 and 1.4). Density was checked at neither
  level.
* Each level's SPEF covers its own nets. The tiles' parasitics are in the
  tile's SPEF, to be read once for each of ``u_tile0`` to ``u_tile3``.
  The slow and fast SPEFs hold the scaled capacitance only in their
  ``*C_UNIT`` line, so a reader that ignores that line times them as
  typical.
* Each SDC holds for its own corner only. A corner that is not handed off,
  or a change to the block's clock tree, needs the reference pins resolved
  again from the new database (``make handoff``).

9. Open misses
==============

Up to release 1.2 the sample buffer SRAMs stood in pairs back to back, one
in N and one in FS with abutting outlines, and at the shared edge of each
pair the two kit layouts brought their NWell within 0.01 um (NW.b) and
their Metal2 within 0.06 um (M2.b) of each other. The kit's main deck on
the merged GDS of release 1.2 counted 16 NW.b and 84 M2.b markers there
(Flattened DRC of the merged top, 2026-12-25). Sign-off's DRC of the top
takes the kit's SRAMs as black boxes and did not count them, so releases
1.0 to 1.2 gave ``SIGNOFF PASS``, and the chip's DRC of their merged
layout will report the markers. Release 1.3 parts each pair by 2.10 um
(section 11), and the same deck on its merged GDS finds no marker beyond
the 8 that the table SRAM's own layout gives alone (Release run of 1.3),
as two SRAMs 2.10 um apart give none (``make drc-flat-bad``).

One miss is open in releases 1.3 and 1.4. The kit's extra rules on the
merged GDS (``make drc-extra``) give 6 markers of M2.c1 (Metal2 endcap
enclosure of Via1, 0.05 um) inside the row decoder cell
``RM_IHPSG13_2P_ROWDEC6`` of the sample buffer SRAMs. The deck's flat mode
gives none there, and deep mode gives 0 to 6 for the same SRAM layout with
its cell order, at a Via1 that the kit places twice, so they come from
KLayout's deep mode (runs, 2026-12-25-m2c1). The chip's DRC with the extra
rules may report them. No other check of either level's sign-off and no
other check of the project's own is open in the release run of 1.4.

10. Release 1.2
===============

Release 1.2 saturates each scaled subarray sum to -32767 to 32767 in place
of -32768 to 32767, for I and Q (specification section 5.3). A sum that
rounds to -32768, or saturates below it, is presented as -32767 (0x8001),
so the word 0x8000 no longer appears on ``out_iq``. Every other output
word, the latency, the throughput, the ports and the registers are as in
release 1.1.

Release 1.2 made the change in the metal and via layers of the tile alone,
on 30 spare cells of release 1.1 in clusters 02 and 12 to 15, and kept
every base layer of both levels and the top's own layout. Metal1 to Metal4
and Via1 to Via3 changed. It was built from the 1.1 databases in a patched
copy of the repository and is signed off at commit 714f310 (runs,
2026-12-25-release-1.2-signed): both levels gave ``SIGNOFF PASS``, with the
frozen layout against release 1.1, and the patched endpoints ``sum_iq[0]``
and ``sum_iq[16]`` had +0.402 ns and +0.406 ns of setup slack at the slow
corner. ``make signoff`` at that commit rebuilds it, and its section 10 of
these notes gives the patch, the masks and the views in full. Its merged
layout keeps the abutted SRAM pairs of releases 1.0 and 1.1 (section 9).

11. Release 1.3
===============

11.1 Change
-----------

Release 1.3 respins every mask of both levels. It is built by the full flow
from the RTL, which now carries the symmetric saturation of release 1.2
(section 10), so its function, latency, throughput, ports and registers
are those of release 1.2. The respin parts the two sample buffer SRAMs of
each pair by 2.10 um, which mends the NW.b and M2.b markers of section 9.
The gap is the kit's NW.b1 (1.80 um, NWells on different nets) rounded up
to the 0.42 um track pitch, and comes from strip P2 between the tiles and
the delay tables (specification, section 10.1). The tiles, strip P1 and
the lower buffer of each pair move 2.10 um south, and the upper buffers,
the delay tables and the feeder strip keep their places, as given in the
following table.

=======================  ===========================  ===========================
Macro                    Lower left corner, 1.2       Lower left corner, 1.3
=======================  ===========================  ===========================
tile t                   31.68 + 619.20 t, 209.58     31.68 + 619.20 t, 207.48
buffer, lane 2t+1        31.68 + 619.20 t, 916.02     31.68 + 619.20 t, 913.92
buffer, lane 2t          31.68 + 619.20 t, 1,052.99   31.68 + 619.20 t, 1,052.99
delay tables             238.56 and 1,476.96, 20.16   238.56 and 1,476.96, 20.16
=======================  ===========================  ===========================

11.2 Interface to the chip
--------------------------

The outline, the signal pins (their shapes, layers and places) and the pin
order of both levels are those of release 1.2. The top's floorplan places
its signal pins from release 1.2's final DEF, and sign-off's ``frozen``
check compares ports, pins, pin order and outline of each level with that
DEF (``start/``). The top's 204 TopMetal1 supply pin shapes are those of
release 1.2 as well. The chip's floorplan, the outline and pins of the
block's abstract and the supply connections of section 3 therefore stay as
they are. The timing
models, netlists and parasitics are those of the new layout, and the clock
insertion that the chip balances against moves by up to 0.07 ns
(section 4).

Every mask differs from release 1.2, so the chip takes the whole GDS of
release 1.3 and reruns its DRC, LVS and fill. Test patterns must be
generated from the netlists of release 1.3, since the scan chains were
built anew. Each spare cluster now has two ties of each polarity (section
7.2), and every spare is free.

11.3 Figures
------------

The release run of 1.3 (runs, 2026-12-25-release-1.3) gives the figures in
the following table against release 1.2. Both levels give ``SIGNOFF PASS``
with ``frozen`` among the checks.

=====================================  ==========  ==========  ==========  ==========
Figure                                 Tile 1.2    Tile 1.3    Top 1.2     Top 1.3
=====================================  ==========  ==========  ==========  ==========
Placed cells                           13,823      13,974      13,874      14,021
Spare cells                            280         320         280         320
Setup slack, slow corner               +0.342 ns   +0.318 ns   +0.057 ns   +0.565 ns
Hold slack, fast corner                +0.056 ns   +0.054 ns   +0.030 ns   +0.019 ns
Power                                  9.21 mW     9.24 mW     75.99 mW    77.00 mW
Static IR drop                         0.085%      0.071%      0.55%       0.53%
Flat setup, slow corner                                        +0.057 ns   +0.351 ns
Flat hold, fast corner                                         +0.027 ns   +0.019 ns
Flat clock skew, slow corner                                   0.381 ns    0.450 ns
Markers of the kit's deck, merged top                          100         none
=====================================  ==========  ==========  ==========  ==========

The top's worst setup path of release 1.2 ran from ``u_regs.access_address[2]``
on ``reg_clk`` to a delay table port's read data at +0.057 ns. In release
1.3 the worst path from that register has +0.734 ns at sign-off, and the
top's worst path, from a table port's capture register to its read data,
+0.565 ns.
The flat clock skew rose from 0.381 ns to 0.450 ns, within the 0.6 ns limit,
and every port register lies within 0.126 ns of its clock's mean.

12. Release 1.4
===============

12.1 Change
-----------

Release 1.4 recovers area and power with the ports, registers, latency
and throughput of release 1.3, and repairs the register bus's window in a
reset. Its constraints are those of release 1.3. Every mask of both levels
changes. The changes are the following.

* After a fall of ``rst_n`` alone the register bus accepted an access at
  the third ``reg_clk`` edge. It now accepts none after the second edge
  while the reset stays low (ports and registers, section 5), so a master
  can rely on that window for both resets. The change is in ``bf_regs``,
  at the top, and the tile's RTL is that of release 1.3.

* Tie cells are shared. One tie drives up to 8 constant pins within 60 um,
  where each constant pin had a tie of its own (specification, section
  10.9).
* Antenna diodes stand only on nets that the antenna check of the detailed
  routes found over the ratio, at the top over half the kit's cumulative
  ratios.
* The top's local clock trees are built from ``sg13g2_buf_4`` and
  ``sg13g2_buf_8`` in place of ``sg13g2_buf_16``, and its repair after
  placement no longer pads hold on ideal clocks.
* The repair margins follow a correlation of the flow against sign-off.
* The tile's outline is 579.36 x 612.36 um (579.36 x 646.38 um up to
  release 1.3), and the tiles sit at y = 241.50 um.

12.2 Interface to the chip
--------------------------

The top's outline, signal pins, pin order and supply pins are those of
releases 1.2 and 1.3, and sign-off's ``frozen`` check holds them to
release 1.2's final DEF (``start/``). The chip's floorplan, the outline
and pins of the block's abstract and the supply connections of section 3
therefore stay as they are. The tile's outline and pins change by design,
so its ``frozen`` check keeps only its ports. The tile sits inside the top,
and the chip sees only the top.

The chip takes the whole GDS, the netlists, the timing models and the
parasitics of release 1.4 and reruns its DRC, LVS and fill. Test patterns
must be generated from the new netlists, since the scan chains were
stitched anew.

12.3 Figures
------------

The release run of 1.4 (runs, 2026-12-26-release-1.4) gives the figures in
the following table against the release run of 1.3.

==============================  ==========  ==========  ==========  ==========
Figure                          Tile 1.3    Tile 1.4    Top 1.3     Top 1.4
==============================  ==========  ==========  ==========  ==========
Placed cells                    13,974      12,459      14,021      8,603
Cell area (um2)                 236,485     224,625     246,448     196,859
Power, tiles included           9.24 mW     8.62 mW     77.00 mW    66.31 mW
Clock tree power                2.89 mW     2.27 mW     22.28 mW    14.18 mW
Setup slack, slow corner        +0.318 ns   +0.038 ns   +0.565 ns   +0.400 ns
Hold slack, fast corner         +0.054 ns   +0.048 ns   +0.019 ns   +0.013 ns
Static IR drop                  0.071%      0.064%      0.53%       0.42%
Clock latency, slow corner      1.38 ns     1.42 ns     3.27 ns     3.27 ns
==============================  ==========  ==========  ==========  ==========

Both levels sign off, and the hand-off views of section 8 are written from
this run.
