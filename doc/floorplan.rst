..
   ===========================================================================
   floorplan.rst   Outline, strips, macros and pins of bf_top
   ===========================================================================

10. Floorplan
=============

The top ``bf_top`` is a 2:1 rectangle with its long edges north and south.
From north to south it holds a feeder strip with the ADC pins, a row of four
sample-buffer pairs, the tile row and a south band with the two delay
tables. The order follows the data flow: samples enter at the north edge and
pass the buffers to the tiles, and the sums leave at the south edge, next to
the tables that supply the increments.

10.1 Strips
-----------

The strips from north to south are given in the following table. A strip
that SRAM pins face is at least 60 um high, because channels of 40 um
between the ten SRAMs failed global route on this kit.

======  =====================  ==========  ==========  ==================================
Strip   Contents               Least       In use      Pins that face it
======  =====================  ==========  ==========  ==================================
N       feeder strip           60 um       60.10 um    lane 2t buffers, ADC pins
B       sample-buffer pairs    273.94 um   273.94 um   none (two buffers back to back)
P1      buffer to tile         60 um       60.06 um    lane 2t+1 buffers, tile north edge
T       tile row               h_t         551.88 um   none
P2      tile to table          60 um       105.08 um   delay tables, tile south edge
D       delay tables           118.78 um   118.78 um   none
S       south strip            20 um       20.16 um    none
======  =====================  ==========  ==========  ==================================

The feeder strip holds the port registers of ``adc_data`` and ``adc_valid``
and the write and capture registers of lane 2t. Strip P1 holds the capture
registers of lane 2t+1 and the tiles' read-address and sample wires. East of
each buffer pair, a column of the tile width less the buffer width plus the
channel (168 um) joins N and P1 and holds the rest of the lane logic. Strip
P2 carries most of the wiring of the block: the table capture registers, the
feed and sum transport registers, the register bus to both tables and the
branches of the clock trunk. It therefore receives all height beyond the
least stack. The south strip carries the ``clk`` trunk from the southwest
corner and keeps the tables off the edge that holds the pins.

10.2 Outline
------------

The width follows from the tile row, which holds four tiles of width w_t,
three channels of c = 40 um (the most allowed) and two margins of m = 20 um
at the west and east edges:

   W_row = 4 w_t + 3 c + 2 m = 4 w_t + 160 um

The height follows from the least stack of section 10.1, with the tile
height h_t:

   H_stack = 60 + 2 x 136.97 + 60 + h_t + 60 + 118.78 + 20 = 592.72 um + h_t

The outline is 2:1, so its height is the larger of W_row / 2 and H_stack,
plus at least 5 um for the placement grid, rounded up to a whole 10 um. The
tile core holds the tile's cells at 58% utilization, and the tile outline
adds 4.80 um at its west and east edges and 3.78 um at its south and north
edges. The smallest outline for a given tile area is reached when the tile
aspect makes both rules give the same height:

   2 (592.72 um + h_t) = 4 w_t + 160 um

Four cases are given in the following table. The estimate is the
requirements' 15,000 cells per tile at 16.7 um2 on average. The synthesized
area is that of the first tile synthesis at ``ELEMENTS`` = 64, without
ABC's buffers and before scan replacement. At ``ELEMENTS`` = 48 the area is
taken as three quarters of it, since the area follows the number of
elements, and is an estimate until the tile is synthesized at that size.
Core sizes are whole sites (0.48 um) and rows (3.78 um).

==================  ===============  ===============  ===============  ===============
Quantity            64, estimate     64, synthesized  48, 64 aspect    48, own aspect
==================  ===============  ===============  ===============  ===============
Tile cell area      250,000 um2      169,935 um2      127,451 um2      127,451 um2
Tile outline (um)   616.32 x 718.20  548.16 x 551.88  476.16 x 480.06  489.60 x 468.72
Core utilization    58.0%            58.0%            57.8%            57.6%
W_row               2,625.28 um      2,352.64 um      2,064.64 um      2,118.40 um
W_row / 2           1,312.64 um      1,176.32 um      1,032.32 um      1,059.20 um
H_stack             1,310.92 um      1,144.60 um      1,072.78 um      1,061.44 um
Binding rule        both             width            stack            both
Outline (um)        2,640 x 1,320    2,380 x 1,190    2,160 x 1,080    2,140 x 1,070
==================  ===============  ===============  ===============  ===============

With 48 elements the SRAMs keep their size while the tiles shrink, so at the
64-element aspect the stack sets the height and the tile row leaves width
unused. A 48-element tile is therefore made wider than high.

``ELEMENTS`` = 64 is the value in use, with the synthesized tile of
548.16 x 551.88 um. Its aspect was chosen with a stack of 625 um beside the
tile, so here the width rule binds and the stack has 45.40 um to spare. The
spare height goes to strip P2. The outline in use is 2,380 x 1,190 um, with
the core 4.80 um and 3.78 um inside the die edges.

10.3 Macros
-----------

Each SRAM has all its signal pins on Metal2 along one long edge, at y = 0 to
0.26 um of its LEF, which is the south edge when the macro is placed R0. Its
supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are vertical Metal4 bars
across its height, and its obstructions end at Metal4. MX mirrors the macro
about its horizontal axis, so the pin edge moves to the north. The macros
are placed as given in the following table, with the tiles numbered t = 0
to 3 from west to east.

========================  ===============================  ======  ========  ======================
Instance                  Position                         Orient  Pin edge  Faces
========================  ===============================  ======  ========  ======================
``u_tile0``-``u_tile3``   row centred on the die, strip T  R0      all       strips P1 and P2
buffer of lane 2t         over the west end of tile t,     MX      north     feeder strip N
                          upper half of strip B
buffer of lane 2t+1       over the west end of tile t,     R0      south     strip P1, tile t
                          lower half of strip B
delay table 0             centred under tiles 0 and 1      MX      north     strip P2, tiles 0, 1
delay table 1             centred under tiles 2 and 3      MX      north     strip P2, tiles 2, 3
========================  ===============================  ======  ========  ======================

The two buffers of a pair touch along their supply-only edges. All four
tiles are placed R0, so one abstract serves every copy. The tile pitch is
rounded down to the site grid, so every channel is 39.84 um. The positions
at the outline in use are given in the following table, in um from the
southwest corner of the die to the lower left corner of each macro.

====================  ======================  ==========
Macro                 x                       y
====================  ======================  ==========
tile t                34.08 + 588.00 t        244.02
buffer, lane 2t+1     34.08 + 588.00 t        855.96
buffer, lane 2t       34.08 + 588.00 t        992.93
delay table 0         209.76                  20.16
delay table 1         1,385.76                20.16
====================  ======================  ==========

The tables leave 391.52 um between them at the centre for the sequencer and
the collector's output registers, and 209.76 um east of table 1 for the
register bus.

10.4 Pins
---------

Each interface has its own edge, next to the logic that serves it. The pins
are placed as given in the following table. North and south pins are on
Metal2 and east and west pins on Metal3. Each pin stays within its range,
and each bus keeps its bit order.

=========================================  ======  ==============================================
Ports                                      Edge    Range
=========================================  ======  ==============================================
``adc_data`` lane L, bits 16L to 16L+15    north   over the buffer pair of tile L/2, lane 2t over
                                                   the pair's west half and lane 2t+1 over its
                                                   east half, 10 um inside each half
``adc_valid``                              north   central 2% of the edge
``out_iq``, ``out_tag``, ``out_valid``,    south   within 120 um of the centre, between the
``tx_line_start``                                  delay tables
``s_axi_*``                                east    from 10 um above the south edge to 10 um below
                                                   the tile row
``test_mode``, ``scan_en``, ``scan_in``,   west    along the tile row, in front of tile 0
``scan_out``
``clk``, ``reg_clk``, ``rst_n``,           south   10 to 60 um from the southwest corner
``reg_rst_n``
=========================================  ======  ==============================================

10.5 Keep-outs
--------------

The placer tends to fill the strips in front of SRAM pins with logic, after
which global routing overflows at their mouths. Each SRAM therefore gets a
placement blockage of 10 um in front of its pin edge over its whole width,
and the next 50 um are held to 40% placement density. The tiles' abstract
blocks every routing layer up to Metal5, so the three channels and the two
margins beside the tile row are the only paths from north to south. They get
soft blockages, which keep the global placer out and leave them to buffers.
Rows are cut under every macro.

10.6 Power grid
---------------

The grid of the top is given in the following table.

==========  ==========  =======================  ====================================
Layer       Direction   Width and pitch          Use
==========  ==========  =======================  ====================================
TopMetal1   vertical    4.00 um at 75.60 um      straps over the whole die, supply
                                                 pins of the block
Metal5      horizontal  2.20 um at 25.20 um      straps over every SRAM, joined to its
                                                 Metal4 bars and to TopMetal1
Metal1      horizontal  0.44 um, every row       standard-cell rails, joined to
                                                 TopMetal1 by via stacks
==========  ==========  =======================  ====================================

The tiles' own grid ends in horizontal Metal5 straps, which are their supply
pins and are joined to the TopMetal1 straps that cross them. In the
standard-cell area Metal5 straps would run parallel to the rails and only
take routing tracks, so Metal5 carries supply over the SRAMs alone. The
Metal5 pitch puts at least one strap of each net across both the periphery
part (``VDD!``) and the array part (``VDDARRAY!``) of every SRAM bar.
``VDD!`` and ``VDDARRAY!`` are connected to ``VDD`` and ``VSS!`` to
``VSS``. TopMetal2 is left to the chip.
