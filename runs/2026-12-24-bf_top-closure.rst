..
   ===========================================================================
   2026-12-24-bf_top-closure.rst   Routing supply, repairs and clock of bf_top
   ===========================================================================

=====================================
bf_top closure runs, 2026-12-24
=====================================

The first routed top (``2026-12-23-bf_top-route.rst``) left 649 global-route
overflows, 104 router markers, setup -3.63 ns and skew 0.604 ns. Every run
below was judged at global route before detailed routing was started, and
each fix came from the congestion report, the router's marker report or a
timing path. All runs used 8 threads on CPUs 0 to 7 and the views of the
signed-off tile.

Routing supply
==============

The tile's abstract was first rewritten without its Metal5 obstruction
(``flow/lib/views.tcl``), since the tile uses Metal5 only for its straps,
which are pins of the abstract. Global routing then overflowed more, not
less (1,115), and its resource table did not change. Probes on the same
database showed that the global router closes every layer over a block,
whatever its abstract says::

   tiles as blocks                    Metal5 resources  328,348
   tiles as blocks, pins deleted      Metal5 resources  328,348
   tiles as blocks, Metal4 OBS gone   Metal4 resources  246,115 (unchanged)
   tiles typed as covers              Metal5 resources  758,588
   tiles deleted                      Metal5 resources  815,788

``flow/bf_top/route.tcl`` therefore types the tile as a cover for each call
of the global router and as a block again after it. With that, 135
overflows were left: 89 in the northwest corner, where the tie cells of the
lane-0 buffer had been placed in the west margin and went round the macro
to its pins, because the 40% band in front of the buffers is closed to the
legalizer, and 40 at the tiles' south edge. All SRAM tie cells now move
straight out from their pins and the buffers keep only the 10 um hard
keep-out. Global routing then reached zero overflow.

Typing the SRAMs as covers too gave zero overflow but 907 markers after 7
detailed-routing passes, 672 of them Metal4 shorts over the sample buffers,
where the router used the gaps between the SRAMs' Metal4 supply bars. The
SRAMs stay blocks.

With the tiles alone as covers, detailed routing stalled at 110 markers,
all Metal5 shorts at y = 209.5 to 215 um, over the tiles' south edge::

   Short  net:sum_iq[74] net:sum_iq[89]  (1481.08, 210.74) on Metal5
   Short  net:sum_iq[74] net:sum_iq[95]  (1481.08, 210.32) on Metal5

The global router's cell at the edge (y = 208.8 to 216.0 um) lies 89% over
the tile, where Metal5 was open and no vertical layer is, so the detailed
router could reach those wires only by wrong-way jogs. Three remedies were
tried at global route. The tile row moved to a multiple of 50.4 um
(y = 201.6 um) cost strip P2 8 um and left 94 overflows. The router's
``-grid_origin`` changed nothing (the same demand to the track). A region
adjustment of 89% on Metal5 in those cells gave zero overflow, but the
detailed router still left Metal5 shorts there. The abstract now keeps a
Metal5 band of 10 um along the tile's south and north edges, so both
routers see it.

Metal2 and Metal3 keep 70% of their tracks at the top; Metal4 and Metal5,
used at 10% and 8%, keep 85%. With 70% a single overflow was left on net
``_1121_`` in two runs.

Repairs and antennas
====================

Timing-driven placement ran without the RSZ-2008 stop of the first top.
With ``scan_en`` free in the flow and half a period of input delay, its
1,900 loads took the worst paths of placement repair (-1.46 ns at
``u_sequencer.write_slot[0]/SCE``); the flow now gives ``scan_en`` and
``test_mode`` the whole period (sign-off holds both). The repair after
global routing now runs, and its incremental routes finished in seconds.

The flow's antenna repair after global routing stalled in the incremental
route of its second round (65 diodes) in four attempts, at full load for
over five minutes, also with one round and with the tile typed as a cover
during the repair. Diodes are now placed before the first route: beside
every tile input (564) and beside every gate on a net longer than 200 um
or on an input port's net (2,678).

Clock
=====

The tile's views were extracted with nominal parasitics and an ideal clock
pin, and gave an insertion of 0.72 ns at the slow corner. Sign-off extracts
with max RC (capacitance x 1.12): with its parasitics the same tile reads
0.96 ns, and 1.025 ns with the 0.12 ns slew of the top's tap at the pin.
``flow/lib/views.tcl`` now extracts as sign-off does. The root buffers of
two ``reg_clk`` tap trees with 16 loads are split before the balance
(``flow/bf_top/clock.tcl``).

Results
=======

The figures of the first clean route (run l) are from its sign-off run and
``make flat-timing``; the earlier figures from ``2026-12-23-signoff.rst``.

==================================  ==================  ==================
Figure                              2026-12-23          Run l
==================================  ==================  ==================
Global-route overflow               649                 0
Router markers                      104 (12 passes)     0 (8 passes)
Sign-off routing, DRC, LVS          fail                pass
Setup, slow corner                  -3.63 ns, 181       -0.433 ns, 4
Hold, fast corner                   -0.008 ns           pass
Recovery                            -0.21 ns            pass
Slew over limit, slow corner        289 pins            114 pins
Capacitance over limit, slow        132 pins            46 pins
Antenna nets (sign-off)             313                 19
Strict antenna gates over 220       573                 44
Flat skew, slow / fast              0.604 / 0.230 ns    0.451 / 0.186 ns
Port registers from mean, slow      -0.404 ns           -0.113 to +0.114 ns
Flat insertion, slow                4.02 ns             3.52 ns
==================================  ==================  ==================

Run l left three classes. The worst slew was the ``test_mode`` net, which
the flow holds by case analysis and so never buffered (6.4 ns over 2 mm to
all four tiles). The capacitance misses (up to 509 fF) were on nets that
the repair at global route had left under 300 fF with nominal parasitics.
The setup miss runs from ``u_regs.access_address[2]`` at the east end to
``g_table[1].u_table_port.bus_read_data[28]``. The next run (m) leaves
``test_mode`` free in the flow, repairs to 60% of the slew and
capacitance limits, raises the setup margin from 0.2 to 0.5 ns and
repairs antennas after detailed routing.

Run m and the ECO stage
=======================

In run m the antenna repair after detailed routing added 11 diodes in two
rounds and ended with no violation, and its incremental routes finished.
Its sign-off run passed routing, DRC, LVS, antennas and setup (+0.462 ns),
and ``make antenna-strict`` passed with no gate over the allowance (44
before). It missed hold by 29 ps at the fast corner (``scan_in[17]`` to
``g_table[0].u_table_port.table_data[0]/SCD``), 7 pins over their slew
limit and 2 over 300 fF::

   slew/func/slow: worst g_table[1].u_table_port.u_table.u_macro/A_DIN[39]
                   1.315 ns (at most 0.5952)
   capacitance/func/slow: worst fanout7031/X 424.4 fF, place5518/X 343.4 fF

``place5518`` drove two diodes 710 um away: the repair after global
routing counts the pre-route diodes as fanout, moved their gate behind a
new buffer and left the diodes on the old net. A fresh reviewer found the
same cause behind 13 buffers that drove diodes alone. The delay-table pin
was driven by a ``sg13g2_buf_2`` through 292 fF, which the repair did not
size for the SRAM pin's own limit.

``flow/bf_top/eco.tcl`` runs between routing and finish. It extracts the
routed top as sign-off does, removes diodes more than 50 um from every
input of their net (91) and the buffers that drove diodes alone (13),
repairs slew, capacitance, setup and hold, makes the 11 buffers that drive
an SRAM input above 80% of its limit ``sg13g2_buf_16``, and routes the
changed nets again along updated guides. The detailed router could not
read back its own wires at macro pins (DRT-1010, non-orthogonal wires on 7
nets), so every signal wire is routed again. On a copy of run m the stage
ended with 0 router markers and 0 antenna nets. An earlier form that sized
all 161 buffers driving distant SRAM inputs broke the slew limit upstream
(3.07 ns on ``u_regs.table_write_data[4]``) and was dropped.

The release attempts that followed, and the figures of the released
commit, are in ``2026-12-24-release.rst``.
