..
   ===========================================================================
   2026-12-25-correlation.rst   Flow against sign-off on release 1.3
   ===========================================================================

=======================================
Flow against sign-off on release 1.3
=======================================

Release 1.3 repaired the top with 40% of the kit's slew and capacitance
limits in reserve and set its setup repair at 0.50 ns (top) and 0.35 ns
(tile), without a measurement behind either. ``scripts/correlation.sh``
opens a level's global-routed database as the flow's global route stage
opens it (both corners, the stage's SDC, the flow's layer RC, parasitics
estimated from the global routes) and its final database as sign-off reads
it (slow Liberty, sign-off's constraints, sign-off's slow SPEF), and
compares every net with a limit and every timing endpoint by name. It ran
on the build of the release run of 1.3. The full tables are in
``runs/correlation-1.3/`` (written by the script).

Both views reproduce their tools: the flow view gives the stage's recorded
slack (tile +0.264 ns, top +0.528 ns), and the sign-off view gives every
endpoint's setup slack of sign-off's own table within 0.01 ps. All 13,773
nets of the tile and 11,043 of the top's 11,084 match. The 41 others are
the ECO's buffers.

Result
======

The ratios of sign-off's load and slew to the flow's, over the nets above
30% of a limit at sign-off, are given in the following table. The setup
difference is the flow's slack less sign-off's over the endpoints with
less than 1.5 ns of slack at sign-off.

========================  =========  =========  =========  =========  =========
Figure                    p50        p90        p95        p99        max
========================  =========  =========  =========  =========  =========
Tile, load ratio          1.061      1.141      1.157      1.184      1.200
Tile, slew ratio          1.046      1.154      1.205      1.248      1.271
Tile, setup difference    -0.091 ns  +0.093 ns  +0.112 ns  +0.134 ns  +0.167 ns
Top, load ratio           1.329      2.438      2.618      2.854      3.075
Top, slew ratio           1.303      2.336      2.526      2.716      3.045
Top, setup difference     +0.012 ns  +0.560 ns  +0.602 ns  +1.164 ns  +1.758 ns
========================  =========  =========  =========  =========  =========

The top's tail is Metal5. Of its 541 loaded nets, 191 run more than half
of their global route on Metal5, and their load ratio has a median of 2.16,
against 1.14 for the others. The routed length of the worst net
(``net5264``, 133 fF in the flow and 388 fF at sign-off) equals its global
route within 3%, so the wire is not longer. The platform's layer RC gives
Metal5 0.086 fF/um, and the kit's extraction rules give the top's Metal5
wires about 0.25 fF/um at nominal RC, since they run over the tiles' and
the SRAMs' own Metal4 and Metal5. The ECO's extraction of the routed top
already read the same gap (routed against the flow, p50 1.33, p99 2.89),
and its own rerouting added little (sign-off against routed, p95 1.17).

With Metal5 at 0.25 fF/um in the flow view (``flow/lib/top_rc.tcl``, run
with ``CORRELATION_OTHER_RC=1``, ``runs/correlation-1.3/bf_top-metal5.rst``)
the top's figures are given in the following table. That view reads the
global-routed top of 1.3 at -1.79 ns, since its Metal5 nets were repaired
on the low capacitance.

========================  =========  =========  =========  =========  =========
Figure                    p50        p90        p95        p99        max
========================  =========  =========  =========  =========  =========
Top, load ratio           1.018      1.227      1.295      1.437      1.484
Top, slew ratio           1.020      1.196      1.301      1.872      2.029
Top, setup difference     -0.063 ns  +0.019 ns  +0.061 ns  +0.205 ns  +0.493 ns
========================  =========  =========  =========  =========  =========

Margins
=======

The margins that follow are given in the following table. A margin of M%
covers a net whose ratio is at most 1 / (1 - M/100). The tile has no ECO,
so its margins cover the largest ratio. The top's ECO extracts the routed
top and repairs every driver above 85% of a limit and setup to the same
margin, so the top's margins cover the 95th percentile of load and slew
and the 99th of setup.

==================  ==========  ==========  ==========  ==========
Setting             Tile 1.3    Tile 1.4    Top 1.3     Top 1.4
==================  ==========  ==========  ==========  ==========
CAP_MARGIN          none        20          40          25
SLEW_MARGIN         none        25          40          25
SETUP_SLACK_MARGIN  0.35 ns     0.35 ns     0.50 ns     0.25 ns
HOLD_SLACK_MARGIN   0.03 ns     0.03 ns     0.05 ns     0.05 ns
==================  ==========  ==========  ==========  ==========

The tile's setup margin was first set to 0.20 ns from the largest setup
difference. The tile built with it lost 0.19 ns at its worst endpoint
between the clock tree and global route, where the repair could not bring
it back, and sign-off read -0.072 ns
(``u_delay_a.g_element[5].accumulator[18]``, run of 2026-12-25 20:05). The
repair after the tree must cover that drop as well, so the tile keeps
0.35 ns. Hold at the fast corner reads up to 0.17 ns (top, p95) better in
the flow than at sign-off, so the hold margins stay.

Not checked
===========

The shift mode and the typical corner were not compared. Two setup
endpoints of the top exist only at sign-off and were not traced. About 290
nets per level have a capacitance limit in the flow and none at sign-off,
probably the scan enable tree that sign-off holds constant.
