..
   ===========================================================================
   2026-12-24-release.rst   Release runs of both levels from a clean checkout
   ===========================================================================

==============================
Release run, 2026-12-24
==============================

This record is kept as it was written for the release run at ``a19e14c``,
which was not signed off. The shift-mode miss that it calls a removal
check is a hold check at the data pin of the reset synchronizer's first
stage, and the capacitance pin was not ahead of the strengthened SRAM
drivers (``2026-12-24-bf_top-eco.rst``). Release 1.0, signed off at both
levels, is recorded in ``2026-12-24-release-signed.rst``.

Each release attempt was a fresh clone of the repository with an empty build
folder, in which ``make signoff`` (``scripts/signoff.sh``) built both levels
to GDS, ran both sign-off runs, built the hand-off views and ran every check
of the project's own. The tile and the top were built with 8 threads on
CPUs 0 to 7, and the tile's sign-off ran on CPUs 8 to 14 while the top was
built. Every stage hash of the tile and of the top up to global routing
equalled that of the closure runs (``2026-12-24-bf_top-closure.rst``).

Attempts
========

Three attempts differed only in the top's ECO stage, so the later two
reused the first one's build of every earlier stage (the stage hashes were
unchanged) and rebuilt the top's final stage.

==========  ========  ==============================================  ==================================
Attempt     Commit    ECO stage                                       Top sign-off
==========  ========  ==============================================  ==================================
1           2877b9b   reroutes every signal wire, extracts again      routing: 6,859 Metal2 and 908
                      for its log                                     Metal3 minimum-area errors
2           20a951a   no extraction after routing, scan input         electrical: 2 SRAM inputs over
                      ports buffered, SRAM drivers above 80%          0.5952 ns (0.614 and 0.604 ns)
3           a19e14c   as 2, SRAM drivers above 75% (17 drivers)       electrical: one register-bus pin
                                                                      at 335.2 fF (limit 300)
==========  ========  ==============================================  ==================================

The first attempt's minimum-area errors were not reported by the router's
own check at the end of the ECO's routing. The ECO had extracted the routed
top again for its log, and without that extraction the second attempt
routed clean, so the extraction dropped the router's minimum-area patches.
In the second attempt two delay-table inputs (``A_ADDR[5]``, driven by a
logic gate, and ``A_DIN[17]``) ended 1% and 3% over their slew limit after
the ECO's routing. Strengthening every driver above 65% of the limit (30
drivers) broke the slew and capacitance limits upstream on the register
bus (3.05 ns, 475 fF), and the third attempt at 75% (17 drivers) left one
pin of the register bus over the capacitance limit.

Result
======

The released commit is ``a19e14c``, the third attempt. Its figures are
given in the following table, each from the sign-off run of its level.

==============================  ==================  ==================
Figure                          bf_tile             bf_top
==============================  ==================  ==================
Verdict                         SIGNOFF PASS        SIGNOFF FAIL,
                                (29 checks)         electrical only
Setup, slow corner              +0.281 ns           +0.513 ns
Hold, fast corner               +0.050 ns           +0.006 ns
Cell area                       232,040 um2         239,820 um2
Wire length                     535,900 um          1,219,100 um
Power                           9.05 mW             75.24 mW
Static IR drop, VDD             0.060%              0.53%
Routing, DRC, LVS, antennas     pass                pass
==============================  ==================  ==================

The top's electrical check failed on one pin::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
   u_regs.table_write_data[1]$_DFFE_PP_/Q 335.2 fF (at most 300)

The electrical limits of the top were attacked three times, each at a
cause that a run had shown: repair margins of 40% in the flow, the ECO
stage's repair with sign-off's parasitics, and the strengthening of the
drivers of SRAM inputs. Each closed most of the class and left a pin or
two, so the miss stands in ``signoff/pending`` with this figure. The
sign-off run was made with ``--record``, and ``runs/signoff.csv`` holds its
figures.

Flat timing of the released top across its tiles, both levels' sign-off
parasitics (``make flat-timing``)::

   func  slow setup_wns_ns                    0.310  min 0      PASS
   func  slow hold_wns_ns                     0.124  min 0      PASS
   func  slow clk_latency_max_ns              3.498  max 5.1    PASS
   func  slow clk_skew_ns                     0.432  max 0.6    PASS
   func  slow port_offset_min_clk_ns         -0.107  abs 0.15   PASS
   func  slow port_offset_max_clk_ns          0.153  abs 0.15   FAIL
   func  slow port_offset_min_reg_clk_ns     -0.070  abs 0.15   PASS
   func  slow port_offset_max_reg_clk_ns      0.096  abs 0.15   PASS
   func  slow reg_clk_offset_ns               0.093  abs 0.3    PASS
   func  fast setup_wns_ns                    2.447  min 0      PASS
   func  fast hold_wns_ns                     0.039  min 0      PASS
   func  fast clk_latency_max_ns              1.443  max 5.1    PASS
   func  fast clk_skew_ns                     0.179  max 0.6    PASS
   func  fast port_offset_min_clk_ns         -0.030  abs 0.15   PASS
   func  fast port_offset_max_clk_ns          0.069  abs 0.15   PASS
   func  fast port_offset_min_reg_clk_ns     -0.035  abs 0.15   PASS
   func  fast port_offset_max_reg_clk_ns      0.048  abs 0.15   PASS
   func  fast reg_clk_offset_ns               0.045  abs 0.3    PASS
   shift slow setup_wns_ns                   24.548  min 0      PASS
   shift slow hold_wns_ns                     0.071  min 0      PASS
   shift fast setup_wns_ns                   27.900  min 0      PASS
   shift fast hold_wns_ns                    -0.014  min 0      FAIL

The step summary of ``make signoff`` of the released commit::

   === tile_layout: pass (0 s)
   === top_layout: pass (413 s)
   === tile_signoff: pass (0 s)
   === top_signoff: FAIL (975 s)
   === handoff: pass (54 s)
   === flat_timing: FAIL (46 s)
   === flat_timing_fails: pass (26 s)
   === scan_shift_tile: pass (7 s)
   === scan_shift_top: pass (54 s)
   === scan_shift_fails: pass (7 s)
   === four_state: pass (1 s)
   === four_state_fails: pass (1 s)
   === latency: pass (112 s)
   === latency_fails: pass (101 s)
   === latency_tag_fails: pass (104 s)
   === table_meet: pass (152 s)
   === table_meet_fails: pass (2 s)
   === antenna_strict: pass (431 s)
   === antenna_strict_fails: pass (3 s)
   === floorplan_tile: pass (1 s)
   === floorplan_tile_fails: pass (0 s)
   === floorplan_top: pass (1 s)
   === floorplan_top_fails: pass (1 s)
   === signoff: 21 passed, 2 failed: top_signoff flat_timing

The hand-off views of both levels were built by ``make handoff`` in the
same run. Their manifest names the commit with a ``-dirty`` mark, because
the sign-off run's ``--record`` had rewritten ``runs/signoff.csv`` in the
clone, and the commit after the release carries that file. ``signoff run --release`` was then run at both levels on the same build,
at the release commit ``532c0df`` (the figures' commit with its records)::

   SIGNOFF PASS bf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL bf_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

The top's release bars fail on the same capacitance pin, so release 1.0 of
the block is not signed off.
