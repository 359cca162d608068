..
   ===========================================================================
   2026-12-25-release-1.4-first.rst   First layouts of release 1.4
   ===========================================================================

==============================
First layouts of release 1.4
==============================

Release 1.4 recovers the area and power that release 1.3 carries without a
function needing it (section 1 of ``runs/power-1.3/``): one tie cell for
every constant pin, an antenna diode on every gate of a long net, local
clock trees of ``sg13g2_buf_16`` at the top, and repair margins that had no
measurement behind them. The changes were built from the RTL of release 1.3
in the development build folder, with 8 threads on CPUs 0 to 7 for each
flow run, on 2026-12-25 from 19:46 to 22:30. None of these runs is a
release run: they ran from the working tree, not from a clean checkout,
and ``make signoff`` was not run as a whole.

Runs
====

The runs are given in the following table. Sign-off is ``signoff run``
on the level's configuration, and the top's runs read the tile's views of
the tile run named beside them.

====  ======================================  ==============================================
Run   Change                                  Result
====  ======================================  ==============================================
T1    tile: shared ties, outline 579.36 x     ``SIGNOFF FAIL``: setup -0.072 ns (13
      612.36 um, leaf buffers                 endpoints), all else passed; 8.61 mW,
      ``sg13g2_buf_4``, margins from the      224,447 um2
      correlation (setup 0.20 ns)
P1    top on T1: shared ties, diodes after    ``SIGNOFF FAIL``: parasitics of one spare
      detailed routing, local trees with a    net (``spare_10_low_1``), and the tile's
      buffer list, Metal5 capacitance,        report; 67.12 mW, 194,603 um2, setup
      margins, no hold repair before the      +0.318 ns, hold +0.024 ns; 9 diodes on nets
      tree                                    that no check named
T2    tile: setup margin 0.35 ns              ``SIGNOFF PASS`` (29 checks): setup
                                              +0.038 ns, hold +0.048 ns, 8.62 mW,
                                              224,625 um2
P2    top on T2: inner tree levels            ECO stopped with signal 11 in the antenna
      ``sg13g2_buf_4``, ECO removes unnamed   repair after it had removed 11 diodes
      diodes before it routes
P2b   ECO removes unnamed diodes at its end   one net (``net6795``, the test_mode tree)
                                              over the ratio at the end
P3    ECO repairs no setup from test_mode     the same 11 diodes and the same net over the
      and scan_en                             ratio, so the setup repair was not the cause
P4    ECO's repair_design with a fanout       the same 3 fanout violations and 3 buffers,
      limit of 16, setup repair as in P2b     and every line of the ECO's log as in P2b;
P5    as P2b, with the last antenna check     the repair in the new session stopped with
      and repair in a session of their own    signal 11 as well; P4 stands
====  ======================================  ==============================================

Tile
====

T1 shared its 1,856 single-load ties as 306 (seed radius 30 um), which put
the floorplan's cells at 200,368 um2, 58.15% of the new core of
569.76 x 604.80 um. The tree builder took ``sg13g2_buf_4`` at the leaves
and ``sg13g2_buf_8`` above them, as before. Its worst endpoint lost 0.19 ns
between the tree and global route, where the repair with 0.20 ns of margin
could not bring it back::

   4_1_cts     worst slack max 0.27
   5_1_grt     [WARNING RSZ-0062] Unable to repair all setup violations.
   sign-off    fail setup/func/slow_1p08V_125C: -0.072168 ns, in_select[31]$_DFF_PN0_/Q to
               u_delay_a.g_element[5].accumulator[18]$_DFF_P_/D; 13 of 3862 endpoints miss

T2 took the margin back to 0.35 ns from the clock tree on and met setup at
+0.038 ns. Its classes against release 1.3 are given in the following
table (``runs/power-1.3/bf_tile.rst``, ``runs/power-1.4/bf_tile.rst``).

===========  ===========  ==========  ===========  ==========
Class        1.3 (um2)    1.3 (mW)    T2 (um2)     T2 (mW)
===========  ===========  ==========  ===========  ==========
flops        120,635.8    4.960       120,630.4    4.942
clock tree   11,470.6     2.887       10,607.0     2.273
clock gates  1,974.1      0.142       1,974.1      0.141
logic        75,629.6     0.835       75,675.0     0.833
buffers      8,852.5      0.275       9,086.5      0.288
delay cells  620.5        0.012       604.2        0.013
ties         13,470.1     0.000       2,220.8      0.000
diodes       21.8         0.000       16.3         0.000
spares       3,810.2      0.120       3,810.2      0.120
total        236,485      9.238       224,625      8.616
===========  ===========  ==========  ===========  ==========

The tree's leaves of ``sg13g2_buf_4`` took 0.61 mW off the clock tree, and
the shared ties 11,249 um2 off the cells. The tree's skew rose from 0.316 ns
to 0.406 ns and its latency from 1.38 ns to 1.42 ns. Static IR drop is 0.064%.

Top
===

P1 shared 3,069 ties as 651 (2 port ties kept). With no diode before
routing, the check of the detailed routes named 220 nets, and three rounds
of repair placed 279 diodes in the route step (10 min), against 3,238
diodes of release 1.3. The ECO's own rounds named 13 more nets and placed
23. Hold repair was left out of the repair after placement, and the top
holds 629 delay cells against 713. The ECO's first routed round read the
extracted routed top at -0.825 ns on paths from ``test_mode`` into the
register bus, which sign-off never times, and its setup repair rebuffered
the test_mode tree. Nine diodes then stood on the new nets, which the diode
check reported.

The local trees of P1 still held 535 ``sg13g2_buf_8`` on their inner levels
(8.96 mW), since the tree builder takes the largest buffer of its list for
the levels above the leaves. P2 gave the levels ``sg13g2_buf_4``
(``-tree_buf``). Its ECO removed 11 diodes on unnamed nets before its
routing, and the antenna repair after that routing stopped with signal 11
in ``RepairAntennas::setDiodeLoc``. The same stop followed on the routed
database of P2 in a small session that removed 40 diodes before or after
starting the incremental global route, and it did not follow without the
removal, so the repair cannot run on a database that lost diodes in the
same session. P2b moved the removal to the ECO's end, with the ECO's own
diodes for any net then over the ratio. One net stayed over: ``net6795``
of the test_mode tree, whose Metal2 ratio at ``place5712/A`` read 394.8
against 200, because the router joined the new diodes above Metal2. P3
kept the ECO's setup repair off the paths from ``test_mode`` and
``scan_en``, which sign-off holds by case analysis in both modes, and gave
the same result. The cause is the ECO's ``repair_design``, which counts
diodes as fanout::

   [INFO RSZ-0035] Found 3 fanout violations.
   [INFO RSZ-0038] Inserted 3 buffers in 7 nets.

At the kit's limit of 8 it split three nets of gates and diodes behind new
buffers (``net6793`` to ``net6795``), and the diodes went with the new
nets. P4 dropped the change of P3 and set a fanout limit of 16 in the SDC
for that repair alone. The repair found the same three violations, so the
limit of those nets comes from the cells' Liberty and not from the SDC,
and every line of P4's ECO log equals P2b's. Sign-off's antenna check on
P4 failed on that net::

   fail nets: 1 nets break an antenna rule: net6795 on Metal2 at place5712/A
   (ratio 394.80, at most 200.00)

On a copy of P4's routed top, read again and written without its fill, a
session of its own named the net, placed one diode and left no net over
the ratio after its second check. P5 wrote the ECO's database right after
the removal and ran the last check and repair in a session of its own, and
that repair stopped with signal 11 in ``RepairAntennas::setDiodeLoc`` as
well. The difference between the two databases was not found. The ECO of
P2b is the one committed, and P4's database, which it gives, is the top of
the figures below. Its one net over the ratio stays open
(``signoff/pending``).

The clock tree of the top by part, from sign-off's power table, is given
in the following table.

==============================  ===================  ===================
Part                            1.3                  P1
==============================  ===================  ===================
Local trees                     735 cells, 16.06 mW  684 cells, 9.48 mW
Pads                            317 cells, 1.68 mW   263 cells, 1.35 mW
Trunks, hubs, wires, taps       238 cells, 4.49 mW   217 cells, 4.07 mW
Clock tree in all               22.28 mW             14.99 mW
==============================  ===================  ===================

P1 at sign-off, against release 1.3, is given in the following table.

==========================  =========  =========
Figure                      1.3        P1
==========================  =========  =========
Placed cells                14,021     8,210
Cell area                   246,448    194,603
Ties                        3,071      653
Diodes                      3,238      302
Delay cells                 713        629
Power, tiles included       77.00 mW   67.12 mW
Power of the top's own      40.05 mW   32.66 mW
Setup, slow corner          +0.565 ns  +0.318 ns
Hold, fast corner           +0.019 ns  +0.024 ns
Static IR drop              0.53%      0.39%
Clock latency, skew (top)   n/a        3.26 ns, 0.227 ns
==========================  =========  =========

The spare net ``spare_10_low_1`` of P1 joins the D, SCD and SCE pins of a
spare flip-flop, whose SCD shape wraps round its D shape. Sign-off's
extraction left the SCD pin on a segment of its own, while the router's
and sign-off's routing checks found no open, and LVS passed.

P4 at sign-off gave ``SIGNOFF FAIL`` with 30 checks passed and one
failed, ``antenna`` (``net6795``). Its figures against release 1.3 and its
classes are given in the following table, from P4's sign-off power table
(``runs/power-1.4/bf_top.rst`` now holds the release run's).

==========================  =========  =========
Figure                      1.3        P4
==========================  =========  =========
Placed cells                14,021     8,230
Cell area (um2)             246,448    192,829
Ties (spares' apart)        3,071      658
Diodes                      3,238      276
Delay cells                 713        638
Clock tree                  22.28 mW   13.72 mW
Power, tiles included       77.00 mW   65.88 mW
Setup, slow corner          +0.565 ns  +0.317 ns
Hold, fast corner           +0.019 ns  +0.004 ns
Static IR drop              0.53%      0.36%
==========================  =========  =========

``make antenna-strict`` on P4's merged GDS (842 s) failed::

   Ant.b_Metal2   200   6   2   395.49
   Ant.b_Metal4   200  16   8   395.49

Besides ``net6795`` it marks gates at four places in the feeder strip at
ratios of 217.4 to 220.02 above Metal3, the last above the allowance of
220. OpenROAD's check counts the driver's diffusion on those nets, while
the strict deck counts a driver joined only above the gate's layer as
none, and release 1.3 had diodes on every gate of a long net there.
``make check-ties-diodes-bf_top`` failed on ``net6795`` alone (738 tie
cells with the spares', farthest pin 45.3 um). ``make check-floorplan-top``
passed. The parasitics check that failed in P1 on a spare net passed.

The layout pictures of T2 and P4 are ``runs/bf_tile-1.4.png`` and
``runs/bf_top-1.4.png`` (``scripts/layout_picture.py`` on the final
databases). In the top's picture the tiles are drawn by their outline
only.

Not checked
===========

``make handoff``, ``make flat-timing``, ``make drc-flat``,
``make drc-extra``, the scan shift, latency and table checks and
``signoff run --release`` were not run on these layouts. P1's sign-off
read T1, and no sign-off ran on P2, P2b, P3 or P5. The run of P5 left
P4's final database in place, since its ECO stopped before writing.
