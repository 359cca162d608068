..
   ===========================================================================
   2026-12-26-release-1.4.rst   Release 1.4 with the bus reset repair
   ===========================================================================

=======================================
Release 1.4 with the bus reset repair
=======================================

Release 1.4 carries the area and power recovery of its first layouts
(``2026-12-25-release-1.4-first.rst``) and the repair of the register
bus's window in a reset: ``bf_regs`` now raises a ready only while the
synchronized ``clk`` reset reads 1, so no access is accepted after the
second ``reg_clk`` edge that follows a fall of ``rst_n`` (ports and
registers, section 5). The bench's trials are in
``2026-12-26-reset-window-test.rst``. The change is in the top alone, and
the tile's RTL is that of release 1.3.

The layouts D1 to D3 were built in the development build folder, with
8 threads for each flow run, and the release run R from a clean clone.

Development layouts
===================

The runs are given in the following table.

====  ======================================  ==============================================
Run   Change                                  Result
====  ======================================  ==============================================
D1    tile and top from the RTL with the      tile as T2 of the first layouts, figure for
      bus repair                              figure; the top's ECO stopped at its own
                                              guard: 47 data pins reached from the reset
                                              pins, at most 8
D2    ECO delays only the synchronizers'      tile ``SIGNOFF PASS`` (29 checks); top
      first stages                            ``SIGNOFF FAIL``, clock slew 0.201 ns at the
                                              typical corner (28 of 1,933 pins, limit
                                              0.15 ns), all else passed;
                                              ``make antenna-strict`` failed at three places
D3    ECO of D2's routed top with the clock   top: every check passed but ``record``
      drivers sized up and the antenna        (not run with ``--record``), setup
      check at half the kit's cumulative      +0.759 ns, hold +0.036 ns, 66.28 mW;
      ratios                                  ``make antenna-strict`` passed with no item
====  ======================================  ==============================================

D1. The register bus now reads the synchronized ``clk`` reset as data, so
the reset pins reach 45 of its data pins through the synchronizers' test
bypass. The ECO puts a delay cell in front of each data pin that a reset
pin reaches, for a hold miss of 14 ps at a synchronizer's first stage in
the shift mode of release 1.1, and stopped at its guard::

   Error: eco.tcl, 217 eco: 47 data pins reached from the reset pins; expected one for each synchronizer

The bus's data pins lie behind the whole reset tree, so the ECO now
delays the two first stages alone, and flat timing checks the rest in the
shift mode.

D2. Sign-off's clock check failed at the typical corner::

   fail slew/func/typ_1p20V_25C: 200.87 ps (at most 150), g_lane[3].u_feeder.pin_read_address[4]$_DFF_P_/CLK; 28 of 1933 pins over

The tree builder left four inner nets of ``sg13g2_buf_4`` under the tap of
lanes 2 and 3 (``clknet_3_2_0`` to ``clknet_3_6_0`` of
``clk_flops_north_3``) that reach registers up to 437 um apart, at
0.32 ns at the slow corner. Every other register clock pin was below
0.17 ns at the slow corner and 0.112 ns at the typical one. The ECO now
gives the driver of a register clock pin above 0.20 ns at the slow corner
the next larger buffer, and made those four ``sg13g2_buf_8``.

``make antenna-strict`` on D2's merged GDS (605 s) failed at three places,
each on a net that meets a macro pin::

   Ant.b_Metal2          295.16  bf_top   (537.38 1172.52) (537.51 1173.52)
   Ant.b_Metal3          269.35  bf_top   (1505.49 1142.11) (1505.62 1142.67)
   Ant.b_Metal4          224.35  bf_top   (656.30 412.19) (656.43 412.61)

The first is the scan input of a flop on a sample buffer's output
(``g_lane[0].u_feeder.read_sample[12]``), where the flow's check read a
cumulative ratio of 159 on Metal2. The third is a gate inside ``u_tile1``
behind its ``scan_in[1]``, where the flow's check read 177 on Metal4
without the tile's own wire. The second lies inside the sample buffer of
lane 4. The flow's check sees neither the metal inside the macros nor the
gate shapes that the kit's deck measures. The repair's ratio margin
applies to the partial ratios alone, and the kit's metal rules are
cumulative, so a margin of 50% named no net. With the cumulative ratios
halved the check named 122 nets on D2, the three among them, and the top
now runs its check and repair at half (``ANTENNA_CAR_SHARE``).

D3 ran the new ECO on D2's routed top. Its first routed round read
-0.913 ns after the 387 new diodes and repaired to +0.149 ns, and
sign-off read +0.759 ns.

Antenna repair
==============

The antenna repair names its diodes ``ANTENNA_n`` from the first free n at
its first call in a session, and ``dbInst::create`` returns nothing for a
name that is taken, on which ``setDiodeLoc`` stops with signal 11. After
a diode below the highest number is removed, the repair's next diode but
one meets a taken name. This is the stop of P2 and P5 of the first
layouts. The ECO now calls the repair once with no iteration before it
removes a diode, which fixes the count above every number, and removes a
moved diode's net wire with it. The diodes that the repair before the
routing moved to new nets are removed there, and those that the routed
rounds move at the end, where the repair places what the check then asks
for.

Release run
===========

A clean clone of ``c32d8b0`` with an empty build folder ran ``make
signoff`` with ``SIGNOFF_RECORD=1``, since the figures differ from those in
``runs/signoff.csv``, from 07:17 to 09:05 (108 minutes, flows on CPUs 0 to
7 with 8 threads, the tile's sign-off on CPUs 8 to 14). All 40 steps passed
and it exited with 0::

   SIGNOFF PASS bf_tile: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS bf_top: 31 passed; not applicable: rebuilt, faults, record
   LATENCY PASS: largest 8 cycles over 45106 sums in 11 runs, limit 13 (223 s)
   ANTENNA STRICT PASS: 12 items, none above the allowance
   DRC FLAT PASS: 590 rules, no counted marker (8 of the kit's macros' own)
   === signoff: 40 passed, 0 failed

The tile equals D2's, DEF for DEF. The top's route step, now at half the
kit's cumulative ratios, named 330 nets and placed 599 diodes in its first
round, 627 in all, and left 2 nets over the half ratio. The ECO made the
same four clock drivers ``sg13g2_buf_8``, removed 173 diodes that its
repair before the routing had moved to new nets, and its routed check and
repair placed 71 more on 45 nets, with no crash. Its first routed round
read -0.488 ns after the new diodes and repaired to +0.299 ns, and no net
was over the kit's ratio at its end. ``make antenna-strict`` listed 12
gates between 200 and the allowance of 220, the worst at 218.86.

The figures of the release run against release 1.3 are given in the
following table (sign-off, ``make flat-timing`` and ``runs/power-1.4/``).

==========================  ==========  ==========  ==========  ==========
Figure                      Tile 1.3    Tile 1.4    Top 1.3     Top 1.4
==========================  ==========  ==========  ==========  ==========
Placed cells                13,974      12,459      14,021      8,603
Cell area (um2)             236,485     224,625     246,448     196,859
Power, tiles included       9.24 mW     8.62 mW     77.00 mW    66.31 mW
Clock tree power            2.89 mW     2.27 mW     22.28 mW    14.18 mW
Ties, diodes                1,856, 4    306, 3      3,071,      653, 525
                                                    3,238
Delay cells                 38          37          713         696
Setup, slow corner          +0.318 ns   +0.038 ns   +0.565 ns   +0.400 ns
Hold, fast corner           +0.054 ns   +0.048 ns   +0.019 ns   +0.013 ns
Flat setup, flat hold                               +0.351 ns,  +0.045 ns,
                                                    +0.019 ns   +0.014 ns
Static IR drop              0.071%      0.064%      0.53%       0.42%
==========================  ==========  ==========  ==========  ==========

Flat timing put the latest ``clk`` register at 3.573 ns (slow) and
1.446 ns (fast) and the skew at 0.473 ns and 0.166 ns, the port registers
within -0.079 to +0.135 ns of their clock's mean and ``reg_clk``'s mean
+0.015 ns from ``clk``'s. The scan chains are those of release 1.3 but
for the register bus chain, which holds 259 flops (260 before).

The figures were committed as ``6d57879``, whose design files equal those
of ``c32d8b0``. The clone was moved to that commit, and on the same build
``make handoff`` ran again (274 s, its manifests name ``6d57879``) and
``signoff run --release`` ran at both levels, each into a folder of its
own, the tile on CPUs 8 to 14 and the top on CPUs 0 to 7, side by side::

   SIGNOFF PASS bf_tile: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS bf_top: 32 passed; not applicable: rebuilt, faults

Its DRC leaves out the kit's extra rules, as for every release of over
10,000 cells, and checks no density.

``make drc-extra`` on the release run's merged GDS (2,768 s on CPUs 12 to
14) gave the 6 markers of M2.c1 of release 1.3, at the same places in
``RM_IHPSG13_2P_ROWDEC6``, which ``runs/2026-12-25-m2c1.rst`` traces to
KLayout's deep mode. They stay in ``signoff/pending``.

The layout pictures ``runs/bf_tile-1.4.png`` and ``runs/bf_top-1.4.png``
are drawn by ``scripts/layout_picture.py`` from the release run's final
DEFs.

Not checked
===========

D1 to D3 ran from the working tree, and D3's ECO ran by hand on D2's
routed top, outside the stage stamps, so it is a trial of the ECO and not a
build. The share of one half rests on D2 alone, where the kit's deck read
up to 1.86 times the flow's ratio; the release run's worst gate came to
218.86 against 220. The tile's setup slack (+0.038 ns) and the flat top's
(+0.045 ns) are small. The 320 spares of each level are 3.7% of the top's
placed cells, against about 2% asked.
