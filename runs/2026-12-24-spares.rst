..
   ===========================================================================
   2026-12-24-spares.rst   Spare cells at both levels and the routed round
   ===========================================================================

===========================================
Spare cells and the ECO's routed round
===========================================

Both levels were rebuilt with 20 spare clusters each (specification,
section 10.8), from the floorplan stage on, with 8 threads on CPUs 0 to 7.
The tile's sign-off ran on CPUs 8 to 14 and the top's on CPUs 0 to 7. The
runs used a working tree ahead of the release commit, whose flow files
equal the release's.

Tile
====

The tile was placed, routed and signed off once. Its sign-off gave
``SIGNOFF PASS`` (29 checks) on the first run. ``equiv``, ``structure``,
``crossings`` and ``electrical`` pass with the spares in the netlist, and
the tie nets (16 and 10 loads) are not held to the fanout limit, because
the timer does not check constant pins.

Top, first sign-off
===================

The top's first sign-off with spares failed two checks:

::

    FAIL  electrical   7 of 19 items passed
      fail slew/func/slow_1p08V_125C: 39 pins over; worst g_table[1].u_table_port.pin_word[6]$_DFF_P_/D 3.316 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_regs.table_write_data[6]$_DFFE_PP_/Q 512.4 fF (at most 300)
      fail slew/func/typ_1p20V_25C: 1 pins over; worst g_table[1].u_table_port.u_table.u_macro/A_DIN[32] 0.9002 ns (at most 0.476)

The four nets over the capacitance limit run from the register bus at the
east end of strip S to both table ports. The ECO's own extraction before
its full reroute read 170 fF on ``u_regs.table_write_data[6]``, and
sign-off read 512 fF after it. The DEF shows why: the reroute laid the net
in 2,087 um of wire (1,574 um on Metal3) for a bounding box of 690 um,
where release 1.0 had 820 um. The ECO judged each net before its reroute,
so no rule of it could see this.

Fix: a routed round in the ECO stage
====================================

The ECO stage (``flow/bf_top/eco.tcl``) now writes the routed database,
extracts it in a session of its own as sign-off does, and finds every
driver above 85% of its capacitance limit or of a slew limit on its net
(SRAM inputs at 75%). A gate gets the next cell of its kind, a buffer in
front of an SRAM pin ``sg13g2_buf_16``. The other cells stay locked while
the new ones are legalized, and only the touched signal nets are routed
again. The round repeats until nothing is over, three rounds at most.

The first version of the round resized flops too, and rerouted their clock
nets with them. That sign-off passed the electrical check but for one
tile output, which cannot be sized at the top
(``u_collector.hop_iq[70]$_DFF_P_/D`` at 2.809 ns, driven by
``u_tile2/sum_iq[6]``), and missed hold at the fast corner by 12 ps from
``g_table[0].u_table_port.pin_word[25]`` to its SRAM's ``A_DIN[57]``,
whose launch clock had moved with a rerouted leaf net. A flop or a tile
output now gets an ``sg13g2_buf_8`` beside its pin instead, no clock net
is routed again, and a hold miss is repaired in the same round. The log of
that stage reads:

::

    eco: routed round 1, 9 drivers over a limit, worst hold slack 0.000 ns
    eco: u_regs.table_write_data\[6\]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1), slew at u_regs.table_write_data[6]$_DFFE_PP_/Q, buffered
    eco: u_tile2/sum_iq[6] (bf_tile), slew at u_tile2/sum_iq[6], buffered
    eco: wire6132/X (sg13g2_buf_4), slew at g_table[1].u_table_port.u_table.u_macro/A_DIN[32], made sg13g2_buf_16
    eco: routed round 1, 9 cells resized or added, 20 nets routed again
    eco: routed round 2, 0 drivers over a limit, worst hold slack -0.000 ns
    eco: routed round 3, 0 drivers over a limit, worst hold slack 0.000 ns

The sign-off after this stage passed at both levels: the top's electrical
and slack checks pass, with setup +0.057 ns at slow and hold +0.030 ns at
fast. The figures of both levels against release 1.0 are in
``2026-12-24-release-1.1.rst``, whose clean run repeated these databases
exactly. The layout pictures ``bf_tile-spares.png`` and
``bf_top-spares.png`` show the spare clusters as red squares.

What the round leaves
=====================

The round cannot fix a net by a change of the tile. It buffers a tile
output instead (``u_tile2/sum_iq[6]`` here). It does not repair setup, and
the top's setup slack came out 0.40 ns below release 1.0's on a path that
the round did not touch.
