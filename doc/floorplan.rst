..
   ===========================================================================
   floorplan.rst   Outline, strips, macros and pins of bf_top
   ===========================================================================

10. Floorplan
=============

The top ``bf_top`` is a 2:1 rectangle with its long edges north and south.
From north to south it holds a feeder strip with the ADC pins, a row of four
sample-buffer pairs, the tile row and a south band with the two delay
tables. The data flow sets this order: samples enter at the north edge, pass
the buffers to the tiles, and the sums leave at the south edge, next to the
tables that supply the increments.

10.1 Strips
-----------

The strips from north to south are given in the following table. A strip
that SRAM pins face is at least 60 um high, because channels of 40 um
between the ten SRAMs failed global route on this kit.

======  =====================  ==========  ====================================
Strip   Contents               Height      Pins that face it
======  =====================  ==========  ====================================
N       feeder strip           >= 60 um    port A and B of lane 2t, ADC pins
B       sample-buffer pairs    273.94 um   none (the two buffers back to back)
P1      buffer to tile         >= 60 um    lane 2t+1, tile north edge
T       tile row               h_t         none
P2      tile to table          >= 60 um    both delay tables, tile south edge
D       delay tables           118.78 um   none
S       south strip            >= 20 um    none
======  =====================  ==========  ====================================

The feeder strip holds the port registers of ``adc_data`` and ``adc_valid``
and the write and capture registers of lane 2t. Strip P1 holds the capture
registers of lane 2t+1 and the tiles' read-address and sample wires. Strip
P2 holds the capture registers of the tables, the feed transport registers
and the sum transport registers. Beside each buffer pair, east of it, a
column of 190 um (the tile width less the buffer width) plus the channel
joins N and P1. The south strip carries the ``clk`` trunk from the
southwest corner and keeps the tables off the edge that holds the pins.

10.2 Outline
------------

The width follows from the tile row, which holds four tiles of width w_t,
three channels of c = 40 um (the most allowed) and two margins of m = 20 um
at the west and east edges:

   W_row = 4 w_t + 3 c + 2 m = 4 w_t + 160 um

The height follows from the stack of section 10.1, with the tile height h_t:

   H_stack = N + 2 x 136.97 + P1 + h_t + P2 + 118.78 + S = 592.72 um + h_t

The outline is 2:1, so its height is the larger of W_row / 2 and H_stack.
The tile holds its cells at 58% utilization, so w_t x h_t = A_cell / 0.58 for
a placed cell area A_cell. The tile aspect is chosen so that both rules give
the same height, which is the smallest outline for that tile area:

   2 (592.72 um + h_t) = 4 w_t + 160 um

The tile cell area is an estimate until the tile has been synthesized:
15,000 cells of 16.7 um2 on average, A_cell = 250,000 um2 at ``ELEMENTS`` =
64, and three quarters of that at 48, since the area follows the number of
elements. The tile sizes are rounded to the site width (0.48 um) and the row
height (3.78 um). The outline height is rounded up to a whole 10 um with at
least 5 um to spare, which covers the rounding of macro positions. The
results are given in the following table.

==================================  ===============  ===============  ===============
Quantity                            64               48, 64 aspect    48, own aspect
==================================  ===============  ===============  ===============
Tile cell area A_cell (estimate)    250,000 um2      187,500 um2      187,500 um2
Tile outline w_t x h_t              609.60 x 706.86  528.00 x 612.36  550.08 x 589.68
Tile utilization                    58.0%            58.0%            57.8%
W_row                               2,598.40 um      2,272.00 um      2,360.32 um
W_row / 2                           1,299.20 um      1,136.00 um      1,180.16 um
H_stack                             1,299.58 um      1,205.08 um      1,182.40 um
Binding rule                        both             stack            both
Outline W x H                       2,620 x 1,310    2,420 x 1,210    2,380 x 1,190
==================================  ===============  ===============  ===============

With 48 elements the SRAMs keep their size while the tiles shrink, so at the
aspect of the 64-element tile the stack sets the height and the tile row
leaves 74 um of width unused at each end. The 48-element tile is therefore
made wider and lower. ``ELEMENTS`` = 64 is the value in use, and the flow
uses the outline of 2,620 x 1,310 um. The spare height (10.42 um) is split
equally between the feeder strip and the south strip, and the spare width
sets the margins, so a tile of up to 615 x 717 um still fits without a
change of outline.

10.3 Macros
-----------

Each SRAM has all its signal pins on Metal2 along one long edge, at y = 0 to
0.26 um of its LEF, which is the south edge when the macro is placed R0. Its
supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are vertical Metal4 bars
across its height, and its obstructions end at Metal4. MX mirrors the macro
about its horizontal axis, so the pin edge moves to the north. The macros
are placed as given in the following table, with x measured from the west
edge of the die and the tiles numbered t = 0 to 3 from west to east.

======================  =================================  ======  ===========  ====================
Instance                Position                           Orient  Pin edge     Faces
======================  =================================  ======  ===========  ====================
``u_tile0``-``u_tile3``  x = m + t (w_t + c), strip T      R0      all          strips P1 and P2
sample buffer, lane 2t  over the west end of tile t, top   MX      north        feeder strip N
                        of strip B
sample buffer, lane     over the west end of tile t,       R0      south        strip P1, tile t
2t+1                    bottom of strip B
delay table 0           centred under tiles 0 and 1        MX      north        strip P2, tiles 0, 1
delay table 1           centred under tiles 2 and 3        MX      north        strip P2, tiles 2, 3
======================  =================================  ======  ===========  ====================

The two buffers of a pair touch along their supply-only edges. All four
tiles are placed R0, so one abstract serves every copy. Centring each table
under its two tiles leaves 237 um between each table and the end of its tile
pair, so the sequencer and the collector fit between the tables at the centre
(515 um) and the register bus east of table 1. The coordinates at the
outline in use and the estimated tile size are given in the following
table, in um from the southwest corner of the die (lower left corner of each
placed macro).

======================  ==========================  ==========
Macro                   x                           y
======================  ==========================  ==========
tile t                  30.80 + 649.60 t            203.99
buffer, lane 2t+1       30.80 + 649.60 t            970.85
buffer, lane 2t         30.80 + 649.60 t            1,107.82
delay table 0           268.36                      25.21
delay table 1           1,567.56                    25.21
======================  ==========================  ==========

10.4 Pins
---------

Each interface has its own edge, next to the logic that serves it. The pins
are placed as given in the following table. North and south pins are on
Metal2 and east and west pins on Metal3.

===========================================  ======  ==============================================
Ports                                        Edge    Position
===========================================  ======  ==============================================
``adc_data`` lane L, bits 16L to 16L+15      north   over the buffer pair of tile L/2, lane 2t over
                                                     its west half and lane 2t+1 over its east half,
                                                     bit 16L westmost
``adc_valid``                                north   centre of the edge
``out_iq``, ``out_tag``, ``out_valid``,      south   centred on the edge, between the delay tables
``tx_line_start``
``s_axi_*``                                  east    south end, in front of the register bus
``test_mode``, ``scan_en``, ``scan_in``,     west    centred on the tile row, in front of tile 0
``scan_out``
``clk``, ``reg_clk``, ``rst_n``,             south   within 60 um of the southwest corner
``reg_rst_n``
===========================================  ======  ==============================================

10.5 Keep-outs
--------------

The placer tends to fill the strips in front of SRAM pins with logic, after
which global routing overflows at their mouths. Each SRAM therefore gets a
placement blockage of 10 um in front of its pin edge over its whole width,
and the rest of the strip in front of it (up to 60 um from the pin edge) is
limited to 40% placement density. The three channels between the tiles get a
soft blockage, which keeps the global placer out and leaves them to buffers.
Rows are cut under every macro.

10.6 Power grid
---------------

The grid of the top is given in the following table. The tiles' own grid
ends in horizontal Metal5 straps, which are their supply pins, and the
SRAMs' supply pins are vertical Metal4 bars.

==================  ==========  ===========================================
Layer               Direction   Use
==================  ==========  ===========================================
TopMetal1           vertical    straps over the whole die, supply pins of
                                the block, joined to the tiles' Metal5 pins
Metal5              horizontal  straps over the standard-cell area and over
                                every SRAM, joined to its Metal4 pins
Metal1              horizontal  standard-cell rails
==================  ==========  ===========================================

``VDD!`` and ``VDDARRAY!`` are connected to ``VDD`` and ``VSS!`` to
``VSS``. TopMetal2 is left to the chip.
