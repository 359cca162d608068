..
   ===========================================================================
   2026-12-25-release-1.3-first.rst   First layout of release 1.3
   ===========================================================================

=============================
First layout of release 1.3
=============================

Both levels were built from the RTL at commit ``cb1709c`` plus the routed
round's unclamped slack reading (``6f98d40``) in a working build folder,
the tile and the top each with 8 threads, to judge the respun floorplan
before the release run. The tile's RTL carries the symmetric saturation of
specification 5.3, both levels have two ties of each polarity in every
spare cluster, and the top parts each pair of sample buffer SRAMs by
2.10 um, with its signal pins placed from release 1.2's final DEF.

Floorplan
=========

The floorplan script placed the macros and checked their spacing::

   frozen_pins: 325 signal pins from /work/main/start/bf_top.def.gz
   floorplan: 14 macros, least distance 2.100 um (g_lane\[0\].u_feeder.u_buffer.u_macro
       to g_lane\[1\].u_feeder.u_buffer.u_macro), at least 1.80 um
   floorplan: tiles at x 31.68 + 619.20 t, y 207.48; table strip 68.80 um;
       buffer gap 2.10 um; feeder strip 60.04 um

The flow's pin placement after global placement found no pin to place
(``PPL-0002 Number of I/O 0``), since every pin is FIRM. The floorplan check
of the placed top passed every rule, among them::

   PASS spares: 20 clusters of spare cells, 320 cells, wanted 20; 0 faults
   PASS channels: 4 tiles of 579.36 x 646.38 um, 374487 um2 each, in one row at y = 207.48 um
   PASS pins: 0 signal pins differ from the 325 of start/bf_top.def.gz
   PASS macro_spacing: 14 macros, 0 pairs closer than 1.80 um; least 2.100 um, ...

On the database of release 1.1 (the same floorplan as 1.2) the same check
fails, which is its bad input from a real layout::

   spare_00_tie_high drives 10 inputs, more than the fanout limit of 8
   FAIL macro_spacing: 14 macros, 4 pairs closer than 1.80 um; least 0.000 um, ...

The 204 TopMetal1 supply pin shapes of the placed top equal those of the
start DEF. Global routing ended without overflow, and detailed routing
with no violation.

Worst setup path
================

In release 1.1 the top's worst setup path fell from +0.456 ns to +0.057 ns
after the ECO's full reroute, on ``reg_clk`` from
``u_regs.access_address[2]`` to a delay table port's read data, and no
step repaired setup after that reroute. The ECO's first routed round now
reports the worst paths on the extracted routed wires
(``5_4_eco_routed_setup.rpt``) and repairs setup to the flow's margin of
0.50 ns. With the flow's constraints, which leave scan free, it read::

   Startpoint: rst_n (input port clocked by clk)                         0.193   slack (MET)
   Endpoint:   u_tile3                                         (path delay group)
   Startpoint: u_regs.access_address[2]$_DFFE_PP_                        0.470   slack (MET)
   Endpoint:   g_table[1].u_table_port.bus_read_data[31]$_DFFE_PP_   (group clk)

   [INFO RSZ-0094] Found 4 endpoints with setup violations.
         final |  0 |  8 |  0 |  0 |  0 |  +0.0% |  0.509 | ...

The repair resized 8 cells on the 4 endpoints under 0.50 ns. Sign-off then
timed the top at +0.558 ns at the slow corner in the functional mode, on
``g_table[0].u_table_port.captured`` to ``bus_read_data[14]``, and the path
from ``u_regs.access_address[2]`` at +0.669 ns (release 1.2: +0.057 ns).
Hold at the fast corner was +0.019 ns.

Misses
======

Sign-off's electrical check failed on one pin::

   fail slew/func/typ_1p20V_25C: 1 pins over; worst g_table[1].u_table_port.u_table.u_macro/A_DIN[38] 0.4771 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst g_table[1].u_table_port.u_table.u_macro/A_DIN[38] 0.3997 ns (at most 0.38)

A ``sg13g2_buf_16`` beside the table port's logic drove that pin 415 um
away. The routed round had flagged it in rounds 2 and 3 and could not make
the driver stronger, and then ran the detailed router again without a
change. The ECO now puts a ``sg13g2_buf_8`` beside such a pin (``c411ff3``)
and stops a round that changes no net (``2e13c4d``); the release run
carries both.

The run itself had two faults of its handling, which the release run does
not share. The ECO script was edited while the stage ran, and OpenROAD
reads its script as it goes, so the stage stopped after writing
``5_route.odb`` on a fragment of the edited file; the finish and GDS steps
were then run by hand on that database. The top's sign-off ran beside the
tile's, whose report it reads, so its ``lvs``, ``drc``, ``power`` and ``ir``
stopped on the missing report and were not judged; that run was stopped.
The tile's first sign-off ran before its start DEF was unpacked, so its
``frozen`` stopped on the missing file; ``--only frozen`` then passed::

   PASS  frozen       4 of 4 items passed, 18 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes

The top's ``frozen`` passed in its run (4 of 4).

Figures
=======

The figures against release 1.2 are given in the following table.

=====================================  =============  =============  =============  =============
Figure                                 bf_tile 1.2    bf_tile 1.3    bf_top 1.2     bf_top 1.3
=====================================  =============  =============  =============  =============
Setup, slow corner                     +0.342 ns      +0.318 ns      +0.057 ns      +0.558 ns
Hold, fast corner                      +0.056 ns      +0.054 ns      +0.030 ns      +0.019 ns
Power                                  9.21 mW        9.24 mW        75.99 mW       not judged
Spare cells                            280            320            280            320
Sign-off                               ``PASS``       29 passed,     ``PASS``       electrical
                                                      frozen apart                  failed, four
                                                                                    checks not
                                                                                    judged
=====================================  =============  =============  =============  =============

On the same build, flat timing passed (setup +0.351 ns at the slow corner,
hold +0.019 ns at the fast corner, skew 0.450 ns), as did four-state, the
latency bound and tag order, the table-port order, the strict antennas of
the merged GDS and the kit's main deck on the merged GDS (``make drc-flat``,
no counted marker, 2,978 s), and ``make drc-flat-bad`` with the parted pair
at 2.10 um. The hand-off and the scan shift, which need the top's sign-off
report, did not run on this build; the release run made them.
