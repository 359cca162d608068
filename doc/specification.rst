..
   ===========================================================================
   specification.rst   Morondava-BF block specification
   ===========================================================================

=========================================
Morondava-BF receive beamformer datasheet
=========================================

1. Design
=========

Morondava-BF is the per-element quadrature-sampling receive beamformer for
256 transducer elements of the matrix-probe ASIC. Eight ADC lanes deliver one
complex sample per element and carrier period. The block writes every sample
into a per-lane sample buffer, delays each element by a whole number of
carrier periods (the coarse delay) and by a phase rotation (the fine delay),
adds each 4x4 subarray of 16 elements, and sends one rounded complex sum
every second clock cycle.

The block is a hard macro on IHP SG13G2 at 140 MHz, built in two levels. The
tile ``bf_tile`` is hardened once and placed four times as ``u_tile0`` to
``u_tile3`` from west to east. The top ``bf_top`` holds the four tiles, ten
SRAM macros and the shared logic. Tile t serves lanes 2t and 2t+1.

The parameter ``ELEMENTS`` gives the elements per tile. The values 64 and 48
are allowed, and the value used is set in ``rtl/bf_pkg.sv``. The derived sizes
are given in the following table.

============================  ===================  ==========  ==========
Quantity                      Symbol               64          48
============================  ===================  ==========  ==========
Elements per tile             ``ELEMENTS``         64          48
Slots per lane                S = ELEMENTS/2       32          24
Subarrays per tile            ELEMENTS/16          4           3
Elements per block            8 S                  256         192
Carrier frequency             140 MHz / S          4.375 MHz   5.833 MHz
============================  ===================  ==========  ==========

2. Clocks and resets
====================

2.1 Clocks
----------

Both clocks come from the chip's clock generator. ``reg_clk`` is divided from
the same source as ``clk``, with rising edges aligned, so every path between
the two clocks is an ordinary synchronous path. Every ``reg_clk`` rising edge
is also a ``clk`` rising edge.

=========  =============  ===========  ================================
Clock      Frequency      Period       Use
=========  =============  ===========  ================================
clk        140 MHz        7.1428 ns    samples, datapath, tables
reg_clk    70 MHz         14.2856 ns   AXI4-Lite register bus
shift      25 MHz         40 ns        scan shift on both clock ports
=========  =============  ===========  ================================

2.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Both are active low. Each passes a two-stage synchronizer of its own clock
(``bf_reset_sync``), whose output asserts and releases on an edge of that
clock. Both clocks must run while either reset is asserted. In test mode
(``test_mode`` = 1) the synchronizers and the tile reset registers are
bypassed and the reset pins act directly. After reset the frame counters hold
slot 0, write pointer 0 and period 0, which cannot be seen at the ports
because the first line start sets them.

Each reset must be held low for at least the number of its own clock edges
given below. The lengths cover the synchronizer, the reset registers that
carry the ``clk`` reset to the tiles, and the sampling of the ``clk`` reset by
the register bus, which sees every second ``clk`` edge.

===========  ===========================  =================================
Reset        Minimum length               Clears
===========  ===========================  =================================
rst_n        8 ``clk`` rising edges       frame counters, line state,
                                          feeds, tile pipelines, collector,
                                          table ports
reg_rst_n    4 ``reg_clk`` rising edges   control and zone registers, AXI
                                          channel state
===========  ===========================  =================================

The ``clk`` reset reaches the four tiles through two registers on every path,
so all tiles leave reset on the same edge. Neither reset changes SRAM
contents.

A reset of one domain alone has the following effects.

* ``rst_n`` alone stops all output sums in flight. A sum due in the cycle in
  which ``rst_n`` falls or in the next cycle may still be presented, and none
  later. No line is acquired until the next line start that finds
  acquisition enabled (section 3.3). The registers of the bus keep their
  values. A delay-table access that was accepted and not yet answered is
  answered with SLVERR, and a register access completes as usual (ports and
  registers, section 5).
* ``reg_rst_n`` alone clears ``CTRL.ACQ_EN``. The ``clk`` domain therefore
  stops acquisition within two ``clk`` cycles of the internal reset, and
  sums already fed to the tiles still leave the block. A delay-table access
  that the ``clk`` domain had taken before the reset completes in the table
  as a whole. One that it had not taken is dropped as a whole.

No AXI4-Lite access is accepted after the second ``reg_clk`` edge that
follows a fall of either reset while it stays low, or before both
synchronizers have released their domains (ports and registers, section 5).

3. Frames
=========

3.1 Samples and steps
---------------------

Lane L (0 to 7) carries the S element slots of its stream in a fixed order,
one slot for each valid sample. A sample is valid in a port cycle in which
``adc_valid`` is 1, and the block then takes ``adc_data`` of all eight lanes.
Lane L is ``adc_data[16L+15:16L]``, with I in the upper byte and Q in the
lower byte, both 8-bit two's complement.

A step is the handling of one valid sample in every lane. The frame counters
give each step a slot s (0 to S-1), a period n counted from the line start,
and a write pointer w (0 to 7). At each step the slot increases by one. After
slot S-1 the slot returns to 0, the period increases by one (saturating at
65535) and the write pointer increases by one modulo 8. Port cycles without a
valid sample leave the frame counters unchanged, so the samples of every lane
keep their slots across any pattern of ``adc_valid``.

3.2 Line start
--------------

A port cycle with ``tx_line_start`` = 1 requests a line start. The next valid
sample, counting the sample of that same port cycle, is slot 0 of period 0 of
the new line in every lane, and its write pointer is the previous step's plus
one. The request is held for as long as ``adc_valid`` stays low, so a line
start during a drop of sample valid takes effect at the first valid sample
after it. Several requests before one valid sample count as one.

The last valid sample of a line and the first valid sample of the next line
must be separated by at least 13 port cycles with ``adc_valid`` = 0. This
equals D + 6 (section 6) and keeps the previous line's last buffer reads
ahead of the new line's writes, which restart at slot 0. With a shorter gap,
the sums of the previous line that contain any of its last 13 samples are
undefined. The new line is not affected. A subarray whose slot 8j+7 is not
reached before the next line start takes effect produces no sum.

3.3 Acquisition
---------------

Acquisition is enabled by ``CTRL.ACQ_EN``. The ``clk`` domain takes the
enable into one register, the acquisition enable at the table port, which
decides both the delay-table accesses and the line state. A line is acquired
when its line start takes effect while that enable is 1. Only the steps of an
acquired line are fed to the tiles, and only acquired lines produce sums.

A line stops being acquired in the first cycle in which the enable at the
table port is 0, or at a ``clk`` reset. Its later steps are not fed, and it
stays unacquired until the next line start that finds acquisition enabled.
Sums whose last element was fed before the stop still leave the block. A
subarray whose steps were cut short produces no sum.

Frame counters and buffer writes run at every step, whether a line is
acquired or not.

A stop by a write of ``ACQ_EN`` = 0 or by ``reg_rst_n`` takes effect within a
window, with the port cycle that ends at the acceptance edge counted as
cycle 0. Steps whose samples are presented up to 3 cycles before the write is
accepted (2 cycles before the ``reg_rst_n`` pin falls) are fed, steps
presented 8 or more cycles after it (16 after the pin falls) are not, and
steps between may be fed or not. Sums therefore form a prefix of the line's
sums that ends at a whole subarray. A line start must come at least 16
``clk`` cycles after ``rst_n`` rises to find acquisition as ``CTRL.ACQ_EN``
gives it.

4. Delay model
==============

4.1 Delay tables
----------------

Two single-port SRAMs of 256 words of 64 bits hold the delay tables. Table 0
holds lanes 0 to 3 and table 1 lanes 4 to 7. The word at index
{entry[2:0], slot[4:0]} holds lane L of its table in bits
[16(L mod 4)+15 : 16(L mod 4)]. Entry 0 is the element's start delay, an
unsigned 16-bit value. Entries 1 to 7 are the element's increments for focal
zones 1 to 7, each a signed 16-bit value. With ``ELEMENTS`` = 48, words with
slot 24 or above are never read.

4.2 Focal zones
---------------

The zone of period n (n of at least 1) is

   zone(n) = 1 + (number of z in 2..7 for which n >= ZONE_START[z])

where ``ZONE_START[z]`` are the six zone registers (ports and
registers, section 3). With increasing zone starts, zone z covers the periods from
ZONE_START[z] up to the next start. The formula holds for any values of the
zone starts, in any order. A zone start of 0xFFFF is reached in period 65535,
where the period count saturates. Period 0 uses entry 0.

4.3 Delay accumulator
---------------------

Each element has a 20-bit unsigned accumulator a, taken modulo 2^20. Bits 19
to 17 are the coarse delay in periods and bits 16 to 0 the fraction of a
period.

* In period 0 of an acquired line, a = start delay x 16, so the start delay
  loads bits 19 to 4.
* In period n of at least 1, a = (a + increment of zone(n)) mod 2^20, with the
  increment sign-extended to 20 bits and added at bit 0.

The coarse delay is d = a[19:17] and the phase is p = a[16:9]. The value of
the accumulator after the update of period n is the one used in period n.

4.4 Sample selection
--------------------

The sample used for element (lane L, slot s) in period n is the one of the
same lane and slot written d periods earlier, at buffer address
{s, (w - d) mod 8}. If d is greater than min(n, 7), both I and Q are taken as
zero. Samples from before the line start are therefore never used, so no sum
depends on SRAM contents from power-up or from an earlier line.

5. Arithmetic
=============

5.1 Cosine and sine
-------------------

A quarter-wave table of 65 entries gives Q[i] = round(511 sin(pi i / 128))
for i = 0 to 64. With the phase p split into the quadrant k = p[7:6] and the
remainder r = p[5:0], the 10-bit signed cosine c and sine s of the angle
2 pi p / 256 are given in the following table.

=========  =============  =============
Quadrant   c              s
=========  =============  =============
0          Q[64 - r]      Q[r]
1          -Q[r]          Q[64 - r]
2          -Q[64 - r]     -Q[r]
3          Q[r]           -Q[64 - r]
=========  =============  =============

5.2 Rotation
------------

Each sample (I, Q) is rotated forward by the phase:

   I' = I c - Q s

   Q' = I s + Q c

The direction follows from the sampling. Q is sampled a quarter period after
I, so a wave that arrives a quarter period late gives (0, 1) where the
reference element gives (1, 0). Delaying the early element by a quarter
period (p = 64) must turn its (1, 0) into (0, 1), which is a rotation by
+90 degrees. The conjugate rotation would cancel such echoes instead of
adding them.

5.3 Subarray sum and output scaling
-----------------------------------

Subarray j (0 to ELEMENTS/16 - 1) of tile t is slots 8j to 8j+7 of lanes 2t
and 2t+1, 16 elements. Its sums of I' and Q' over the 16 elements are exact
22-bit signed values. Each is scaled and rounded half up,

   y = floor((sum + 8) / 16)

and saturated to the symmetric range -32767 to 32767. A value of y above
32767 gives 32767 and a value below -32767 gives -32767. This includes
y = -32768, which would fit 16 bits (the sum 511 x -1026 = -524,286 rounds to
it). The word 0x8000 is therefore never output as I or Q. The range is
symmetric because -32768 has no positive counterpart, so a 16-bit negation
or conjugation of the output (I - jQ) would overflow on it, as would
I^2 + Q^2 in a signed 32-bit word.

The symmetric range applies from release 1.2, which made it as a change of
the tile's metal layers on the spare cells of release 1.1 (integration notes,
section 10). Releases 1.0 and 1.1 saturate to -32768 to 32767. From release
1.3 the RTL, model and tests carry the symmetric range as the design.

A coherent full-scale subarray (all I = 127 at p = 0) gives 64,897 before
saturation, so the saturation is reachable, while one full-scale element
gives 4,056.

6. Pipeline and latency
=======================

6.1 Schedule
------------

All stages after the buffer write run a fixed number of clock cycles behind
it, through free-running registers with a valid bit, so sample valid only
holds state (frame counters, accumulators, subarray sums, buffer writes).
The following table counts rising edges of ``clk`` from the end of the port
cycle in which a valid sample is presented (edge 1).

======  ===============================================================
Edge    Stage
======  ===============================================================
1       port registers of ``adc_data``, ``adc_valid``, ``tx_line_start``
2       frame registers (step, slot, period, write pointer, line state)
3       buffer write (port A) and delay-table read
4       table read data captured at the table pins
5       feed transport register
6+2t    tile t feed input register
7+2t    delay accumulator update
8+2t    tile read-address output register
9+2t    buffer read-address register at the SRAM pins
10+2t   buffer read (port B)
11+2t   read data captured at the SRAM pins
12+2t   tile sample input register
13+2t   products (four per lane)
14+2t   rotated I and Q
15+2t   subarray accumulator
16+2t   rounding, saturation, tile output register
17+2t   sum transport register at the top
18+2t   collector output register on ``out_*``
======  ===============================================================

The depth from the buffer write to the tile-0 buffer read is D = 7 cycles.
Tile t reads D + 2t cycles after the write, at least one cycle after it and,
with D + 6 = 13 below S, before the same word is written again. The feed to
tile t passes 2t extra registers, and every tile's read-address and sum paths
have the same number of registers.

6.2 Output timing
-----------------

The sum of subarray j of tile t is presented on ``out_*`` in port cycle
c + 18 + 2t, where c is the port cycle of the valid sample in slot 8j+7. The
latency from the buffer read of the subarray's last element to the output is
8 cycles, within the required 13. The four tiles finish a group 0, 2, 4 and 6
cycles apart, and groups are at least 8 cycles apart, so at most one sum is
presented in any cycle. Sums leave in the order of period, then subarray,
then tile.

A line drains within 24 cycles (18 + 2 x 3) of its last valid sample,
whatever ``adc_valid`` does afterwards.

6.3 Throughput
--------------

With ``adc_valid`` held at 1, the block presents 4 x ELEMENTS/16 sums every S
cycles, one sum every 2 cycles.

7. Memories
===========

7.1 Sample buffers
------------------

Each lane has one two-port SRAM of 256 words of 16 bits
(``RM_IHPSG13_2P_256x16_c2_bm_bist`` behind ``bf_sram_2p256x16``). Port A
writes sample {I, Q} of slot s at address {s[4:0], w[2:0]}. Port B reads
address {s[4:0], (w - d) mod 8} for the element's coarse delay d. The ports
have no collision logic, and the schedule of section 6 keeps every read at
least one cycle away from a write of the same word.

7.2 Delay tables
----------------

The two single-port SRAMs of 256 words of 64 bits
(``RM_IHPSG13_1P_256x64_c2_bm_bist`` behind ``bf_sram_1p256x64``) are read at
edge 3 of every step of an acquired line, at index {entry, s}, with entry 0
in period 0 and zone(n) after it. While the acquisition enable at the table
port is 0, the register bus can read and write them. A write stage beside
each table expands the bus's 32-bit word and byte strobes to the SRAM's data
and bit-mask pins, so partial writes need no read-modify-write.

Every SRAM has ``A_DLY`` and ``B_DLY`` tied high and its BIST inputs tied
inactive. Read data, which arrives 5.1 to 5.3 ns after the clock at the slow
corner, is captured by a register at the SRAM pins.

8. Tile interface
=================

The tile is hardened on its own, so its ports are fixed here. All tile inputs
come from registers at the top and all tile outputs leave from registers in
the tile. Lane a is lane 2t and lane b is lane 2t+1.

=====================  =====  =====  =========================================
Port                   Dir    Bits   Meaning
=====================  =====  =====  =========================================
clk                    in     1      core clock
rst_n                  in     1      ``clk`` reset, active low, from the top's
                                     reset registers
feed_step              in     1      a step of an acquired line
feed_first             in     1      the step is in period 0
feed_slot              in     5      slot s
feed_wptr              in     3      write pointer w
feed_hist              in     3      min(n, 7)
feed_inc_a             in     16     table value of lane a (start delay in
                                     period 0, else the zone's increment)
feed_inc_b             in     16     the same for lane b
smp_a, smp_b           in     16     captured buffer read data {I, Q}
rd_en_a, rd_en_b       out    1      buffer read enable
rd_addr_a, rd_addr_b   out    8      buffer read address {s, (w - d) mod 8}
sum_valid              out    1      a subarray sum is presented
sum_iq                 out    32     {I, Q} of the sum, 16 bits each
sum_sub                out    2      subarray number j
test_mode              in     1      test mode, opens the clock gates
scan_en                in     1      scan shift enable
scan_in                in     4      scan chain inputs
scan_out               out    4      scan chain outputs
=====================  =====  =====  =========================================

The feed word is sampled at edge 6+2t of section 6 and the sample inputs at
edge 12+2t. The tile outputs the read address at edge 8+2t and the sum at
edge 16+2t. ``feed_step`` = 0 marks a bubble, and the tile then holds its
accumulators and subarray sum. The tile decides by itself from d and
``feed_hist`` whether a sample is to be taken as zero (section 4.4), so
``rd_en_a`` and ``rd_en_b`` follow ``feed_step`` of the same feed word even
for such elements. ``sum_iq`` and ``sum_sub`` are defined only in cycles with
``sum_valid`` = 1, and ``rd_addr_a`` and ``rd_addr_b`` only with the read
enable at 1. The rotated values fit 18 bits, since the sum of the magnitudes
of c and s is at most 722.

Each path through a tile port is shared between the top, which has a fifth
of the period for its register and wire, and the tile, which may place about
1 ns of logic between an input and its first register.

Each element's accumulator is a 20-bit register behind a clock gate of its
own, which is enabled only in the cycle of that element's update. The
enable comes from a register, so the gate takes it at the edge that follows.

9. Test
=======

Scan is full scan with mux-D flip-flops. ``test_mode`` bypasses the reset
synchronizers and opens every clock gate, and ``scan_en`` selects shift.
Chains stay within one clock domain and hold at most about 600 flip-flops
each, which loads in 24 us at 25 MHz. The tile has four chains and the top
routes them to its own scan ports beside its own chains. The spare
flip-flops (section 10.8) are in no chain.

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
N       feeder strip           60 um       60.04 um    lane 2t buffers, ADC pins
B       sample-buffer pairs    276.04 um   276.04 um   none (two buffers back to back)
P1      buffer to tile         60 um       60.06 um    lane 2t+1 buffers, tile north edge
T       tile row               h_t         612.36 um   none
P2      tile to table          60 um       102.56 um   delay tables, tile south edge
D       delay tables           118.78 um   118.78 um   none
S       south strip            20 um       20.16 um    none
======  =====================  ==========  ==========  ==================================

The two buffers of a pair stand 2.10 um apart, the lower in N and the upper
in FS, with their supply-only edges facing. Where they abut, as in releases
1.0 to 1.2, the kit's layouts bring their NWells within 0.01 um and their
Metal2 within 0.06 um of each other at the shared edge, which breaks the
kit's rules NW.b and M2.b in the merged layout. The gap is set by NW.b1,
the least PWell width between NWells on different nets (1.80 um), because
some NWells of the kit's layout reach the shared edge. It is rounded up to
the 0.42 um track pitch of the horizontal layers, so that the lower buffers
and the tiles move by whole tracks and keep their pin-to-track alignment.
It also clears M2.b (0.21 um) and the wide-metal spacing (0.60 um), the
other rules that apply between the two layouts at that edge. The 2.10 um
come from strip P2: the tiles, strip P1 and the lower buffers move 2.10 um
south, and the upper buffers and the feeder strip keep their places. No two macros of the top, SRAMs and tiles alike,
stand closer than 1.80 um; the floorplan script stops on a closer pair, and
the floorplan check judges it again on the placed top.

The feeder strip holds the port registers of ``adc_data`` and ``adc_valid``
and the write and capture registers of lane 2t. Strip P1 holds the capture
registers of lane 2t+1 and the tiles' read-address and sample wires. East of
each buffer pair, a column of the tile width less the buffer width plus the
channel (168 um) joins N and P1 and holds the rest of the lane logic. Strip
P2 carries most of the wiring of the block: the table capture registers, the
feed and sum transport registers, the register bus to both tables and the
clock corridor in its two free rows under the tiles. It therefore receives
all height beyond the least stack. The south strip keeps the tables off the
edge that holds the pins, and no logic is placed in it under the tables.

10.2 Outline
------------

The width follows from the tile row, which holds four tiles of width w_t,
three channels of c = 40 um (the most allowed) and two margins of m = 20 um
at the west and east edges:

   W_row = 4 w_t + 3 c + 2 m = 4 w_t + 160 um

The height follows from the least stack of section 10.1, with the tile
height h_t:

   H_stack = 60 + 2 x 136.97 + 2.10 + 60 + h_t + 60 + 118.78 + 20 = 594.82 um + h_t

The outline is 2:1, so its height is the larger of W_row / 2 and H_stack,
plus at least 5 um for the placement grid, rounded up to a whole 10 um. The
tile core holds the tile's cells at 58% utilization, and the tile outline
adds 4.80 um at its west and east edges and 3.78 um at its south and north
edges. The smallest outline for a given tile area is reached when the tile
aspect makes both rules give the same height:

   2 (594.82 um + h_t) = 4 w_t + 160 um

The tile's cell area is taken from the floorplan database, after scan
replacement and with the tie cells that every flop without reset needs on
its reset pin, because that is the area the placer starts from. The
floorplan gives every constant pin a tie of its own, and the placement step
shares them up to 8 pins a tie (section 10.5), so the ties count as shared.
At ``ELEMENTS`` = 64 this is 200,368 um2 (211,617 um2 with a tie for each
pin), against 169,935 um2 of synthesized cells without ABC's buffers. Three cases are given in the following table. The
estimate is the requirements' 15,000 cells per tile at 16.7 um2 on average.
The 48-element column scales the trial synthesis of a copy of the package
(150,247 um2 of synthesized cells, 88% of the 64-element figure, because the
rotators, the subarray sum and the pipeline do not shrink with the element
count) by the same ratio, so it is an estimate. Core sizes are whole sites
(0.48 um) and rows (3.78 um).

==================  ===============  ===============  ===============
Quantity            64, estimate     64, in use       48, estimate
==================  ===============  ===============  ===============
Tile cell area      250,000 um2      200,368 um2      186,500 um2
Tile outline (um)   616.32 x 718.20  579.36 x 612.36  555.0 x 597.3
Core utilization    58.0%            58.1%            58.0%
W_row               2,625.28 um      2,477.44 um      2,380.0 um
W_row / 2           1,312.64 um      1,238.72 um      1,190.0 um
H_stack             1,313.02 um      1,207.18 um      1,192.1 um
Binding rule        H_stack          W_row / 2        H_stack
Outline (um)        2,640 x 1,320    2,500 x 1,250    2,400 x 1,200
==================  ===============  ===============  ===============

With 48 elements the SRAMs keep their size while the tiles shrink, and the
tile aspect that makes both rules meet is then closer to square.

``ELEMENTS`` = 64 is the value in use, with the tile of 579.36 x 612.36 um
(1,187 sites by 160 rows in the core). The outline in use is
2,500 x 1,250 um, with the core 4.80 um and 3.78 um inside the die edges.

The top's outline, pins and pin order are frozen since release 1.2, so the
shared ties, which shrank the tile's area by 5%, could not shrink the top.
The tile keeps the width of releases 1.0 to 1.3 and loses 34.02 um of
height. With the same width the tile row, the three channels, the margins
and the pin columns of strips P1 and P2 keep their places, and W_row / 2
gives exactly the frozen outline. A narrower tile would have made the
stack bind and left wider margins beside the row, without a smaller
outline, and it would have moved every tile pin against the buffer pairs
and the tables above and below it. The height saved goes to strip P2,
which carries most of the top's wiring and its clock corridor. Of the
42.82 um of height over the least stack, strip P2 receives 42.56 um, and
the grid gives the rest to strips N, P1 and S.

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

The two buffers of a pair stand 2.10 um apart along their supply-only edges. All four
tiles are placed R0, so one abstract serves every copy. The tile pitch is
rounded down to the site grid, so every channel is 39.84 um. The positions
at the outline in use are given in the following table, in um from the
southwest corner of the die to the lower left corner of each macro.

====================  ======================  ==========
Macro                 x                       y
====================  ======================  ==========
tile t                31.68 + 619.20 t        241.50
buffer, lane 2t+1     31.68 + 619.20 t        913.92
buffer, lane 2t       31.68 + 619.20 t        1,052.99
delay table 0         238.56                  20.16
delay table 1         1,476.96                20.16
====================  ======================  ==========

The tables leave 453.92 um between them at the centre for the sequencer and
the collector's output registers, and 238.56 um east of table 1 for the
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
``test_mode``, ``scan_en``, ``scan_in``,   west    in front of tile 0, from y = 207.48 um (the
``scan_out``                                       tile row's south edge up to release 1.3) to
                                                   the tile row's north edge
``clk``, ``reg_clk``, ``rst_n``,           south   10 to 60 um from the southwest corner
``reg_rst_n``
=========================================  ======  ==============================================

10.5 Keep-outs
--------------

The placer tends to fill the strips in front of SRAM pins with logic, after
which global routing overflows at their mouths. Each SRAM therefore gets a
placement blockage of 10 um in front of its pin edge over its whole width.
Nothing deeper is blocked, because the legalizer treats a partial blockage
as closed, and the feeders', table ports' and feeds' logic must sit near
the SRAM pins. The rows of strip S under the tables get soft blockages,
since logic placed there reached the tables' pins only across the tables.
Tie cells are shared at both levels (section 10.9). The ties of an SRAM's
unused and BIST pins stand 12 um straight out from its pin edge, just past
the keep-out, so that no tie wire runs round a macro.

The tiles' abstract closes Metal1 to Metal4 over the tile except its east
margin of 4.80 um, which holds no shapes of the tile. Metal5 is open
between the tile's supply straps, which are pins of the abstract, except in
a band of 10 um along the south and north edges, where the pins are. Without the bands the router ran Metal5 wires over the pin edges that
the detailed router could reach only by wrong-way jogs. The global router
closes every layer over a block whatever its abstract says, so the top's
routing step types the tile as a cover for each call of the global router
(``flow/bf_top/route.tcl``), and the top's long east-west buses run on
Metal5 over the tiles. The SRAMs stay blocks, because as covers they opened
the gaps between their Metal4 supply bars to the global router, where the
detailed router then left shorts.

The three channels, the two margins beside the tile row and the tiles'
east margins remain the only paths from north to south on the vertical
layers. They get soft blockages,
which keep the global placer out and leave them to buffers. Rows are cut
under every macro.

Antenna diodes (``sg13g2_antennanp``) are placed at both levels only on
nets that the antenna check of the detailed routes finds over the kit's
ratio (section 10.9). The tiles' abstract gives every input pin the gate
area of the cells that it reaches inside the tile, so the top's check sees
the tile's gates on its own wires. It gives no diffusion area, so a gate of
the top driven by a tile output counts as unprotected. The top's ECO stage
on the routed database (``flow/bf_top/eco.tcl``) removes diodes left more
than 50 um from every gate of their net by its own repairs, unless the net
reaches a tile input, and the buffers left driving diodes alone. It then
extracts the top as sign-off does, puts a buffer at every input port that
reaches a flop directly, repairs slew, capacitance, setup and hold, makes
every driver of an SRAM input above 75% of the pin's slew limit stronger,
routes every signal net again and repeats the antenna check and repair.
Its repair of slew, capacitance and fanout can move a diode onto a new
net behind a buffer. A diode that a repair left on a net that no check
named is removed at the end of the stage, because the antenna repair
stops on a database that lost diodes in the same session, and a net then
over the ratio gets a diode beside each of its gates, recorded as the
repair's diodes are.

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

The static IR drop of each level is judged with feed points that follow
this grid. The tile is fed where the top's TopMetal1 straps cross its
Metal5 straps, for the copy whose crossings leave the widest unfed span.
The chip's grid above the top is not known, so the top's TopMetal1 straps
are fed only at their ends on the north and south die edges. Both sets are
written by ``scripts/power_sources.py`` (``make power-sources``).

10.7 Clock distribution
-----------------------

The registers of the top lie in thin strips around the macros, where the
stock tree builder spread them over 1.5 ns. Each clock therefore gets a
distribution of its own (``flow/bf_top/clock_tree.tcl``). A trunk runs from
the clock pin at the southwest corner up the west margin and along the
corridor of strip P2 under the tiles to a hub at the die centre. From the
hub a buffered wire with a repeater every 250 um runs along the corridor,
up the nearest channel and across to a tap in each region of registers
(the south, middle and north bands in columns of 250 um). SRAMs and each
tile's clock pin have taps of their own. The tree builder makes only the
local trees under the taps, and every tap is then padded with buffers
until all groups reach the latest one (``flow/bf_top/clock.tcl``). The local trees under the taps are
built from ``sg13g2_buf_4`` and ``sg13g2_buf_8``, with ``sg13g2_buf_4``
at the leaves, each of which drives at most 8 clock pins within 60 um, as
in the tile. Up to release 1.3 the tree builder had the kit's whole list
and put ``sg13g2_buf_16`` at every level of the local trees. A tile
counts with its mean insertion at the slow corner, which the tile's views
record from an extraction made as sign-off makes it (max RC at the slow
corner) with the slew of the top's tap (0.12 ns) at the tile's clock pin.
With nominal parasitics and an ideal clock pin the figure read 0.72 ns
against 1.03 ns, and the tiles' registers came out 0.27 to 0.38 ns after
the top's in flat timing. The SRAM clock pins are scheduled 0.2 ns early.
A local tree whose root buffer drives more than the kit's fanout limit of
8 is split by position behind buffers of its own before the balance.
``reg_clk`` gets the same structure and is padded to the same arrival as
``clk``. The repair after placement runs with ideal clocks and repairs setup
alone (``flow/bf_top/place_repair.tcl``), since hold is repaired once the
tree exists. The padding is counted on estimated wires at the clock-tree stage,
in steps of about 0.11 ns at the slow corner. The top's ECO stage
(``flow/bf_top/eco.tcl``) measures every tap group again on the layout
extracted as sign-off extracts it, against the tiles' mean arrival (the
arrival at each tile's clock pin plus its insertion), and takes pads off a
group whose latest register is more than 0.12 ns after that mean, as long
as its earliest register stays within 0.12 ns before it. This leaves
30 ps of the plan's 0.15 ns window for the top's share of the mean and for
the rerouting of the clock wires.

10.8 Spare cells
----------------

Both levels carry clusters of spare cells, so that a late change of
function can be made in the metal layers alone. A cluster holds the cells
given in the following table. Every input is tied, and the outputs are
left open. Two ``sg13g2_tielo`` and two ``sg13g2_tiehi`` hold the inputs,
so that no tie drives more than the kit's fanout limit of 8: the 16 low
inputs take 8 on each tie low, and the 10 high inputs 5 on each tie high, in
the order of the table. Instance names begin with ``spare_`` and give the
cluster number; the ties are ``spare_NN_tie_low_K`` and ``spare_NN_tie_high_K``
on the nets ``spare_NN_low_K`` and ``spare_NN_high_K``.

====================  =====  =========================================
Cell                  Count  Inputs
====================  =====  =========================================
``sg13g2_nand2_1``    2      high
``sg13g2_nor2_1``     2      low
``sg13g2_inv_1``      2      high
``sg13g2_buf_1``      1      low
``sg13g2_mux2_1``     1      low
``sg13g2_a21oi_1``    1      low
``sg13g2_o21ai_1``    1      high
``sg13g2_xor2_1``     1      low
``sg13g2_sdfrbpq_1``  1      D, SCD and SCE low, RESET_B high
``sg13g2_tielo``      2
``sg13g2_tiehi``      2
====================  =====  =========================================

Release 1.2 wired 30 spares of the tile, in clusters 02 and 12 to 15, into
the saturation of the sums (integration notes, section 10.3). Release 1.3
carries that function in the RTL, and every spare of both levels is free
again, as described here. Releases 1.0 to 1.2 had one tie of each polarity
a cluster, which drove 16 and 10 inputs.

The clusters are inserted right after global placement
(``flow/lib/spares.tcl``), so that detailed placement, the clock tree,
routing and fill work around them. Each cluster is first put on the placed
cell nearest its point and then legalized with the rest. The combinational
spares and the ties are ``dont_touch``, so that no repair step resizes,
buffers or removes them. The spare flip-flops are not, because the tree
builder stops on a ``dont_touch`` register.

A spare flip-flop is clocked and out of reset, with D held low. On the
clock it is a sink like any other register, so a change that uses it needs
only its D and Q in metal. A flip-flop with a tied clock pin would be an
unclocked register for the timing checks, and a change would then need a
new clock wire, balanced by hand. The tree builder does not balance a sink
that no path times, so a spare flip-flop can hang on an inner buffer of the
tree and arrive early. In the tile 5 of the 20 arrive 0.17 to 0.19 ns
before the mean of the registers at the slow corner and the others within
0.08 ns of it (sign-off's slow parasitics of the release run), which a
change that uses one must allow for. In the tile the spare flip-flops hang on the ungated ``clk`` net
ahead of the clock gates. In the top each joins the nearest tap of its
clock after the taps are built (section 10.7), so that the spares add no
region of their own. Those beside the register block take ``reg_clk``,
all others ``clk``. The spares are in no scan chain (section 9).

The clusters lie on a grid of the core, with points inside a macro
dropped, and points whose nearest cell lies in a channel narrower than
60 um between macros dropped as well, since the tile channels carry the
feeds and the clock wires. Further clusters sit where a late change is
most likely, spread along the longer extent of the named group's placed
cells, which are its registers and the few gates that keep the module's
name. A further cluster can land near a grid cluster, as one of the
feeders' does at the top. The placement is given in the following table.

=======  ================================  ===========================================
Level    Grid                              Further clusters
=======  ================================  ===========================================
Tile     3 x 4, pitch 189.9 x 151.2 um,    4 at the rounding and saturation
         12 clusters                       registers (``u_subarray.sum_iq``), 4 at
                                           the subarray accumulator
                                           (``u_subarray.sum_i``, ``sum_q``)
Top      8 x 4, pitch 311.3 x 310.0 um,    2 each beside the register block, the
         12 clusters in the south and      sequencer, the feeders and the collector
         north bands
=======  ================================  ===========================================

Each level thus holds 20 clusters of 16 cells, 320 cells in all, which is
about 2% of its placed cells (14 cells a cluster, 280 in all, up to release
1.2).

10.9 Tie cells and antenna diodes
---------------------------------

Every flip-flop of the kit has a reset pin, so each flop without a reset
holds ``RESET_B`` high through a tie cell, and the SRAMs' BIST, mask and
delay pins are tied as well. The floorplan gives each such pin a tie of its
own. Right after global placement (``flow/lib/ties.tcl``) the pins of each
polarity are grouped by position: a seed pin takes up to 7 more pins within
30 um of it, the pins of an SRAM group only with pins of the same SRAM, and
one tie serves the group from the median of its pins. After the repair of
the placement every shared tie is put back beside its pins and made FIRM,
so that later legalization moves other cells instead. The spare clusters
keep their own ties (section 10.8), and a tie that holds an output port
stays on its own.

The following table gives the rules that ``make check-ties-diodes-LEVEL``
applies to each final database.

==================================  ============================================
Rule                                Limit
==================================  ============================================
Pins a tie drives                   at most 8 (the kit's ``default_max_fanout``)
Shared tie's output to its pins     at most 60 um (Manhattan)
Diode on a net                      only where the antenna check of that step
                                    named the net before its repair
Nets over the ratio at the end      none
==================================  ============================================

Two pins of a group lie at most 60 um apart, since each lies within 30 um
of the seed, and the tie stands at their median, inside the group's box.
A tie wire of 60 um adds about 10 fF to a constant net and keeps the tie
within 16 rows of its pins.

Antenna diodes are placed after detailed routing. The antenna check of the
routed layout names the nets over the kit's ratio, the repair places
diodes beside their gates, and the detailed router routes again, for up to
three rounds (``flow/lib/antenna.tcl``). The top's ECO stage repeats this
after each of its routing rounds. At the top the check and the repair hold
every gate to half the kit's cumulative ratios, because they see neither
the metal inside the macros that joins a net to its gates nor the gate
shapes that the kit's deck measures on the merged layout. A diode that the
ECO's buffering moves to a new net is removed, and the routed check and
repair then judge that net. Each round writes the nets that its
check named and the diodes that its repair placed to the results folder
(``antenna_route_*.tsv`` and ``antenna_eco_*.tsv``), which the check above
reads. ``make antenna-strict`` judges the merged top GDS with the tiles'
own layout, so the gates behind the tiles' inputs count there in full.
