..
   ===========================================================================
   2026-12-24-bf_top-eco.rst   ECO trials on the released top database
   ===========================================================================

=====================================
bf_top ECO trials, 2026-12-24
=====================================

The release run at ``a19e14c`` (``2026-12-24-release.rst``) left three
misses: one capacitance pin of the top at sign-off, and two flat-timing
figures. Each trial below rebuilt only the top's final stage (ECO, fill,
GDS) on a copy of that release build, whose stage hashes up to routing
equalled the release run's, with 8 threads on CPUs 0 to 7. The top's
sign-off ran on the same CPUs, and ``make flat-timing`` on CPUs 8 to 14
with the release run's tile sign-off.

Causes read from the reports
============================

* Capacitance: the net of ``u_regs.table_write_data[1]$_DFFE_PP_/Q`` runs
  from the east end of the register bus to both table ports, with four
  antenna diodes. Sign-off's slow SPEF gives it 288 fF of wire at a
  capacitance unit of 1.12 pF, 337 fF with its pins, against the flop's
  300 fF. The ECO's own extraction before its reroute read 268 fF on it,
  so the full reroute of the ECO lengthened it, and none of the ECO's
  repairs saw it over. The net is not ahead of any of the strengthened
  SRAM drivers, so the cause given in the release record (the stronger
  cells' inputs) was wrong. ``repair_design`` in this session reports
  EST-0027 and judges by estimated wires; run again after the
  strengthening, it found 4 capacitance violations and changed no cell.
* Shift-mode hold at the fast corner (-0.014 ns): the path is ``rst_n``
  through its input buffer to the data pin of
  ``u_rst_sync.u_sync.stage1``, a hold check, not a removal check as the
  release record called it. The functional constraints exclude the reset
  pins from hold, so the flow never pads this path, and flat timing
  references the input delay to a register at the mean of all registers,
  about 0.15 ns earlier than the top's own registers here.
* Port registers (+0.153 ns at slow): the late port registers hang from
  the taps ``clk_flops_north_3`` and ``clk_flops_north_6``. The taps are
  padded at the clock-tree stage in steps of about 0.11 ns on estimated
  wires; on the extracted layout these two groups ended at +0.145 and
  +0.125 ns against the tiles' mean arrival (3.174 ns at slow).

Trials
======

==========  ==============================================  ==========================================
Trial       ECO change                                      Result
==========  ==============================================  ==========================================
1           delay cell ahead of each data pin that a reset  top: electrical fails, the same pin at
            pin reaches (3); tap trim against the tiles'    337.2 fF; everything else passes.
            mean with a window of 0.12 ns (one pad off      flat timing PASS: skew 0.357 ns, port
            north_3 and north_6); repair_design again       registers -0.100 to +0.052 ns (slow),
            after the SRAM drivers are strengthened         shift hold +0.033 ns (fast)
2           as 1, and the drivers ahead of the              no driver ahead of the strengthened
            strengthened cells sized by their load          cells was over 85%; stopped after GDS,
                                                            not signed off
3           as 1, with every driver above 85% of its        top: every check passes; fails only
            capacitance limit at slow (extracted) made      because its pending row is left with
            the smallest stronger cell of its kind that     nothing under it. flat timing PASS
            carries the load within 85% (7 drivers; one
            output flop at 569 of 600 fF has no larger
            size and stays)
==========  ==============================================  ==========================================

The seven drivers of trial 3, as the ECO's log gives them::

   eco: _2991_ (sg13g2_inv_1) drives 255.4 fF, limit 300 fF, made sg13g2_inv_2
   eco: u_regs.table_write_data\[1\]$_DFFE_PP_ (sg13g2_sdfrbpq_1) drives 267.7 fF, limit 300 fF, made sg13g2_sdfrbpq_2
   eco: g_table\[1\].u_feed.far_slot\[3\]$_DFF_P_ (sg13g2_sdfrbpq_1) drives 281.3 fF, limit 300 fF, made sg13g2_sdfrbpq_2
   eco: u_regs.s_axi_rdata\[15\]$_DFFE_PN0P_ (sg13g2_sdfrbpq_2) drives 568.8 fF, limit 600 fF, not sized
   eco: u_regs.ack_data\[20\]$_DFF_P_ (sg13g2_sdfrbpq_1) drives 280.6 fF, limit 300 fF, made sg13g2_sdfrbpq_2
   eco: place5247 (sg13g2_buf_1) drives 264.6 fF, limit 300 fF, made sg13g2_buf_2
   eco: place5518 (sg13g2_buf_1) drives 339.5 fF, limit 300 fF, made sg13g2_buf_2
   eco: fanout7103 (sg13g2_buf_1) drives 258.4 fF, limit 300 fF, made sg13g2_buf_2

Figures of trial 3 against the release run:

==============================  ==================  ==================
Figure                          release (a19e14c)   trial 3
==============================  ==================  ==================
Top electrical                  1 pin, 335.2 fF     pass
Top setup, slow                 +0.513 ns           +0.456 ns
Top hold, fast                  +0.006 ns           +0.041 ns
Top cell area                   239,820 um2         239,850 um2
Top power                       75.24 mW            75.24 mW
Flat setup, slow                +0.310 ns           +0.310 ns
Flat hold, fast (func/shift)    +0.039/-0.014 ns    +0.041/+0.041 ns
Flat insertion, slow/fast       3.498/1.443 ns      3.442/1.421 ns
Flat skew, slow/fast            0.432/0.179 ns      0.360/0.152 ns
Port registers clk, slow        -0.107..+0.153 ns   -0.102..+0.052 ns
==============================  ==================  ==================

The sign-off log of trial 1 was overwritten by that of trial 3 in the
same folder, so trial 1's slack figures were not kept. The ECO of trial 3 went into ``flow/bf_top/eco.tcl`` with comments only
added, and the release run after it (``2026-12-24-release-signed.rst``)
built everything again from a clean checkout.

Left
====

* ``u_regs.s_axi_rdata[15]`` drives 569 fF of 600 fF at the ECO's
  extraction, and no larger scan flop exists; sign-off passed it in
  trial 3.
* The tap trim measures against the tiles' mean, not the mean of all
  registers, which the ECO session cannot see inside the tiles.
