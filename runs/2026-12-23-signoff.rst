..
   ===========================================================================
   2026-12-23-signoff.rst   Whole sign-off runs of both levels
   ===========================================================================

==============================
Sign-off runs, 2026-12-23
==============================

Each level was given a whole ``signoff run`` on its final database, GDS
and netlists. The verdicts, every miss and its cause follow. Rows of
``signoff/pending`` under which nothing failed were removed after each run.

bf_tile, first routed database
==============================

Run ``signoff run signoff/bf_tile.toml -j 8`` on the tile of
``2026-12-23-bf_tile-route2.rst`` (15 minutes). Verdict ``SIGNOFF FAIL``:
every failure but the three below was a pending row with nothing left to
fail, since the tile now passes gatesim, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics and clocks. The misses were::

   fail setup/func/slow_1p08V_125C: -0.2661 ns (at least 0),
        in_select[1]$_DFF_PN0_/Q to u_delay_b.g_element[2].accumulator[19]$_DFF_P_/D;
        125 of 3862 endpoints miss, by 13.21 ns in all
   fail slew/func/slow_1p08V_125C: 1900 pins over;
        worst u_delay_b.g_element[14].accumulator[10]$_DFF_P_/SCE 50.55 ns (at most 2.507)
   fail port_buffers: 4 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[1], scan_out[2], scan_out[3]

==============================  ===================  ====================================
Figure                          Value                Note
==============================  ===================  ====================================
Setup slack, slow, func         -0.266 ns            flow's own final report +0.09 ns
Hold slack, fast                +0.052 ns
Clock latency, slow             1.39 ns              tile alone, from its clock pin's driver
Clock skew                      0.293 ns
Port skew                       0.195 ns
Clock slew                      65.6 ps
Power (workload)                9.16 mW              per tile
Static IR drop                  0.066% (0.79 mV)     limit 1.5%, fed at 188 crossings
DRC, LVS, antenna, routing      0 violations
Coverage, lines and branches    100%, 100%
Mutants killed                  96.7%
==============================  ===================  ====================================

Causes and fixes, each in the next tile run:

* Setup. Sign-off's extraction reads the routed tile 0.36 ns slower than
  the flow's own, and the flow repaired to a margin of zero. The flow now
  repairs with ``SETUP_SLACK_MARGIN = 0.35``.
* Slew on the scan enables. ``scan_en`` was held at 0 by case analysis in
  the flow's constraints, so repair left its 1,900 loads on one net. The
  flow now leaves it free (``FLOW_SCAN_FREE``), which also brings the shift
  paths into hold repair, and only the sign-off modes hold it.
* Scan outputs. The chains ended on their ports without a buffer. Each
  chain now drives its port through an ``sg13g2_buf_2`` (``drive_port`` in
  ``flow/lib/scan.tcl``).

The IR drop is small because the top's TopMetal1 straps cross the tile's
Metal5 straps every 75.6 um. The drop of the top comes on top of it.

bf_tile, second routed database
===============================

The tile was rebuilt from synthesis with those three fixes (``make
views-bf_tile VIEWS_FROM=final``, 8 threads), routed clean in ten passes
(3,440 violations after the first, 0 after the tenth) and given
``signoff run signoff/bf_tile.toml -j 8 --record``. Every check passed, and
the failures that the verdict listed were only the pending rows with
nothing left under them, which were then removed. The figures went to
``runs/signoff.csv``.

==============================  ===================  ====================
Figure                          First database       Second database
==============================  ===================  ====================
Setup slack, slow, func         -0.266 ns            +0.281 ns
Hold slack, fast                +0.052 ns            +0.050 ns
Slew misses                     1,900 pins           0
Port buffers                    4 missing            0
Clock latency, slow             1.39 ns              1.38 ns
Clock skew                      0.293 ns             0.289 ns
Port skew                       0.195 ns             0.208 ns
Clock slew                      65.6 ps              71.8 ps
Cell area                       230,017 um2          232,040 um2
Placed cells                    13,243               13,544
Utilization, final              63.2%                63.8%
Power (workload)                9.16 mW              9.05 mW
Static IR drop                  0.066%               0.060% (0.72 mV)
DRC, LVS, antenna, routing      0                    0
==============================  ===================  ====================

The repair margin of 0.35 ns cost 2,000 um2 (0.9%) and 300 cells.

With the empty rows removed, the same database was run again
(``signoff run signoff/bf_tile.toml -j 8``)::

   SIGNOFF PASS bf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The record check found the figures within 2% of ``runs/signoff.csv``.

bf_top, first routed database
=============================

Run ``signoff run signoff/bf_top.toml -j 8 --record`` on the top of
``2026-12-23-bf_top-route.rst`` (13 minutes, the tile's passing report
beside it). Verdict ``SIGNOFF FAIL``. Gatesim (every bench run, the
200-drop test among them, on the top's final netlist), equiv, rtl, size,
placement, macros, grid, power, ir, corners, parasitics, clocks and levels
passed, and their rows were removed. The misses, each now a row of
``signoff/pending``::

   fail setup/func/slow_1p08V_125C: -3.6305 ns, u_regs.access_address[2]$_DFFE_PP_/Q to
        g_table[0].u_table_port.pin_strobe[2]$_DFF_P_/D; 181 of 4720 endpoints miss, by 178.8 ns in all
   fail recovery/func/slow_1p08V_125C: -0.21184 ns, u_rst_sync.u_sync.q$_DFF_P_/Q to
        u_sequencer.period_next[6]$_DFFE_PN0P_/RESET_B; 16 of 269 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.008323 ns, scan_in[21] to u_regs.ack_data[0]$_DFF_P_/SCD
   fail slew/func/slow_1p08V_125C: 289 pins over; worst _3409_/A_N 11.45 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 132 pins over; worst g_table[1].u_feed.far_slot[1]$_DFF_P_/Q 892.7 fF
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_reg_clk_flops_north_7_tap_net/X 16 (at most 8)
   fail nets: 313 nets break an antenna rule: _0008_ on Metal3 ... (ratio 331.35, at most 200.00)
   fail rules/Short/Metal4: 61 ...  rules/Short/Metal5: 42 ...  rules/Metal_Spacing/Metal5: 11
   fail shorts: 12 shorts: VSS to _0012_ on Via4 at 1588.320 113.400 um ...
   fail rule/M5.b: 10 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.'
   fail constant_output: s_axi_bresp[0], s_axi_rresp[0]
   fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   fail unlisted/func: reg_rst_n to u_reg_rst_sync.u_sync.stage1, rst_n to u_rst_sync.u_sync.stage1

Classification by cause:

* Routing, DRC and LVS. All markers lie where the 649 global-route
  overflows were left, over delay table 1 (x = 1,588 to 1,706 um) and at
  the tiles' south edge, on table-port and register-bus nets that cross the
  table's Metal4 pins and Metal5 supply straps. The cause is the crowding
  of strip P2 around the tables, not a rule of the router.
* Setup, slew and capacitance. The repair after global route was left out
  of this pass (its incremental route stalled), so long nets kept the
  ``sg13g2_buf_1`` fanout buffers of placement while the congestion made
  them longer. The worst path crosses from the register bus at the east end
  to table 0 at the west.
* Recovery. The reset fanout from ``u_rst_sync`` reaches the sequencer on
  the same unrepaired wires.
* Hold. One scan path from ``scan_in[21]`` into the register bus misses by
  8 ps at the fast corner, since hold repair ran only at the clock-tree
  stage.
* Antenna. Antenna repair was left out of this pass.
* Fanout. The tree builder's root buffers of two ``reg_clk`` tap trees
  drive 16 loads, above the kit's limit of 8.
* Structure and crossings. The unused address bits and the constant bit 0
  of the responses are now listed under ``[[allow]]``, and the two reset
  synchronizers under ``[[crossing]]`` for the functional mode. A run of
  ``--only structure,crossings`` with those entries passed both.

==============================  ===================
Figure                          bf_top
==============================  ===================
Setup slack, slow, func         -3.631 ns
Hold slack, fast                -0.008 ns
Clock latency, slow             3.37 ns (top's registers)
Clock skew                      0.279 ns (top's registers)
Port skew                       0.139 ns
Clock slew                      35.6 ps
Power (workload)                74.9 mW, 39.9 mW of it in the macros
Static IR drop                  0.60% (7.2 mV), limit 1.5%, fed at the die edges only
Router markers                  114
DRC                             10 (M5.b)
Antenna                         313 nets
Cells, all levels               43,665
Coverage, lines and branches    100%, 97.8%
Mutants killed                  96.7%
==============================  ===================

Flat timing
===========

``make flat-timing`` (``scripts/flat_timing.tcl``, one OpenSTA session for
each mode and corner on both levels' final netlists and sign-off
parasitics, 55 seconds) gave:

============================  ================================  ===================  ==========
Figure                        Slow                              Fast                 Bound
============================  ================================  ===================  ==========
Setup WNS, func               -3.631 ns                         +2.003 ns            0
Hold WNS, func                +0.109 ns                         -0.008 ns            0
Insertion delay, latest       4.016 ns                          1.638 ns             5.1 ns
Skew, all registers           0.604 ns                          0.230 ns             0.6 ns
Mean, top / tiles 0 to 3      3.36 / 3.67, 3.63, 3.74, 3.69 ns                       -
reg_clk mean - clk mean       -0.252 ns                         -0.091 ns            0.3 ns
Port registers - clk mean     -0.404 to -0.146 ns               -0.155 to -0.044 ns  0.15 ns
SRAM clock pins - flop mean   -0.519 to -0.390 ns               -0.220 to -0.160 ns  early
============================  ================================  ===================  ==========

The worst paths across the tile boundary are setup -1.00 ns from
``g_table[1].u_feed.far_slot[1]`` into ``u_tile3/in_select[*]`` (the same
unrepaired long net as the capacitance miss) and hold +0.020 ns at the fast
corner from ``g_lane[5].u_feeder.read_sample[1]`` into
``u_tile2/u_rotator_b.sample_q[1]``. Shift mode has setup margins over 20 ns
and the same 8 ps hold miss. The tiles' registers arrive 0.27 to 0.38 ns
after the top's: the tap padding takes the tile's mean insertion from its
views (0.72 ns), which are written without the slow input slew that the
top's tap gives. ``make flat-timing-bad`` (1 ns more on the clock root of
``u_tile2``) raised the skew to 1.604 ns and failed, as it must.

Rebuild from a clean clone
==========================

``make signoff`` was run in a fresh clone of the committed files with an
empty build folder (58 minutes). Every stage hash equalled that of the runs
above, and the figures came out the same (tile setup +0.28105 ns, hold
+0.049658 ns; top setup -3.6305 ns, hold -0.008323 ns; flat skew 0.604 ns)::

   SIGNOFF PASS bf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF OPEN bf_top (not signed off): 25 passed; open: routing, antenna, drc, lvs, slack, electrical;
                not applicable: frozen, rebuilt, faults
   === signoff: 15 passed, 2 failed: top_signoff flat_timing

With the ``[[allow]]`` and ``[[crossing]]`` entries every miss of the top
is on the pending list, so its verdict is ``OPEN``. The flat timing check
fails on the misses listed above, and every other check of the project's
own passed, each also failing on its bad input.
