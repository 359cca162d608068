..
   ===========================================================================
   2026-12-24-release-signed.rst   Release run of both levels at 5ae38c3
   ===========================================================================

===================================
Release run at 5ae38c3, 2026-12-24
===================================

A fresh clone of the repository at commit ``5ae38c3`` with an empty build
folder ran ``SIGNOFF_RECORD=1 make signoff`` (``scripts/signoff.sh``). It
built both levels to GDS, ran both sign-off runs, built the hand-off views
and ran every check of the project's own. The tile and the top were built
with 8 threads on CPUs 0 to 7, and the tile's sign-off ran on CPUs 8 to 14
while the top was built. The commit differs from the release run before
it (``2026-12-24-release.rst``, commit ``a19e14c``) in the top's ECO stage
only, as tried in ``2026-12-24-bf_top-eco.rst``: delay cells ahead of the
reset synchronizers, pads taken off the two late clock taps, and seven
drivers above 85% of their capacitance limit made stronger.

Result
======

Both levels give ``SIGNOFF PASS``, and every step of ``make signoff``
passes::

   SIGNOFF PASS bf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==============================  ==================  ==================
Figure                          bf_tile             bf_top
==============================  ==================  ==================
Setup, slow corner              +0.281 ns           +0.456 ns
Hold, fast corner               +0.050 ns           +0.041 ns
Cell area                       232,040 um2         239,846 um2
Placed cells (without fill)     13,544              13,518 (3,162
                                                    antenna diodes)
Wire length                     535,900 um          1,219,000 um
Power                           9.05 mW             75.24 mW
Static IR drop, VDD / VSS       0.060% / 0.059%     0.53% / 0.38%
Worst SRAM input slew, slow     none                0.521 ns (limit
                                                    0.595 ns)
==============================  ==================  ==================

The top's electrical check now passes with no pin over a limit. The worst
capacitance at the slow corner is on an SRAM output (46.7 fF of 64 fF),
and the register-bus pin that failed before drives a scan flop of size 2.
The sign-off runs were made with ``--record``, and ``runs/signoff.csv``
holds their figures.

Flat timing of the top across its tiles, both levels' sign-off parasitics
(``make flat-timing``)::

   func  slow setup_wns_ns                    0.310  min 0      PASS
   func  slow hold_wns_ns                     0.143  min 0      PASS
   func  slow clk_latency_max_ns              3.442  max 5.1    PASS
   func  slow clk_skew_ns                     0.360  max 0.6    PASS
   func  slow port_offset_min_clk_ns         -0.102  abs 0.15   PASS
   func  slow port_offset_max_clk_ns          0.052  abs 0.15   PASS
   func  slow port_offset_min_reg_clk_ns     -0.067  abs 0.15   PASS
   func  slow port_offset_max_reg_clk_ns      0.088  abs 0.15   PASS
   func  slow reg_clk_offset_ns               0.099  abs 0.3    PASS
   func  fast setup_wns_ns                    2.448  min 0      PASS
   func  fast hold_wns_ns                     0.041  min 0      PASS
   func  fast clk_latency_max_ns              1.421  max 5.1    PASS
   func  fast clk_skew_ns                     0.152  max 0.6    PASS
   func  fast port_offset_min_clk_ns         -0.028  abs 0.15   PASS
   func  fast port_offset_max_clk_ns          0.034  abs 0.15   PASS
   func  fast port_offset_min_reg_clk_ns     -0.032  abs 0.15   PASS
   func  fast port_offset_max_reg_clk_ns      0.044  abs 0.15   PASS
   func  fast reg_clk_offset_ns               0.047  abs 0.3    PASS
   shift slow setup_wns_ns                   24.535  min 0      PASS
   shift slow hold_wns_ns                     0.143  min 0      PASS
   shift fast setup_wns_ns                   27.897  min 0      PASS
   shift fast hold_wns_ns                     0.041  min 0      PASS

The mean insertion of all ``clk`` registers is 3.160 ns at the slow corner
and 1.296 ns at the fast one, that of the top's own ``clk`` registers
3.182 ns and 1.314 ns, and that of the ``reg_clk`` registers 3.259 ns and
1.344 ns.

The step summary of ``make signoff``::

   === tile_layout: pass (672 s)
   === top_layout: pass (1011 s)
   === tile_signoff: pass (0 s)
   === top_signoff: pass (877 s)
   === handoff: pass (53 s)
   === flat_timing: pass (46 s)
   === flat_timing_fails: pass (28 s)
   === scan_shift_tile: pass (8 s)
   === scan_shift_top: pass (52 s)
   === scan_shift_fails: pass (10 s)
   === four_state: pass (1 s)
   === four_state_fails: pass (1 s)
   === latency: pass (141 s)
   === latency_fails: pass (116 s)
   === latency_tag_fails: pass (134 s)
   === table_meet: pass (115 s)
   === table_meet_fails: pass (2 s)
   === antenna_strict: pass (431 s)
   === antenna_strict_fails: pass (2 s)
   === floorplan_tile: pass (1 s)
   === floorplan_tile_fails: pass (1 s)
   === floorplan_top: pass (0 s)
   === floorplan_top_fails: pass (1 s)
   === signoff: 23 passed, 0 failed

The latency check gave 8 cycles at most over 44,852 sums in 11 runs
(limit 13). The stricter antenna check of the merged GDS found no gate
above the allowance (KLayout, 431 s). The scan shift simulation passed
through the 22 chains of the top.

The hand-off views of both levels were built by ``make handoff`` in the
same run. Their manifest names the commit ``5ae38c3`` with a ``-dirty``
mark, because the sign-off run's ``--record`` had rewritten
``runs/signoff.csv`` in the clone, and the commit after the release
carries that file.

The layout pictures ``bf_top-final.png`` and ``bf_tile-final.png`` were
drawn by ``scripts/layout_picture.py`` from the final databases of this run
(DEF written by OpenROAD).

``signoff run --release`` was then run at both levels on the same build,
at commit ``379990f`` (the figures' commit with these records; the design
files equal those of ``5ae38c3``), each into a folder of its own, the tile
on CPUs 8 to 14 and the top on CPUs 0 to 7::

   SIGNOFF PASS bf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS bf_top: 31 passed; not applicable: frozen, rebuilt, faults
