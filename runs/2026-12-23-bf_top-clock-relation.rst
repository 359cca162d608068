..
   ===========================================================================
   2026-12-23-bf_top-clock-relation.rst   Timing relation of clk and reg_clk
   ===========================================================================

==========================================
bf_top clock relation, 2026-12-23
==========================================

The register clock period is derived in ``flow/bf_top/func.sdc`` as twice
the core period from the one variable ``clk_period``, so that the timer
pairs the rising edges that the chip's divider aligns. The placed top of
``2026-12-23-bf_top-place.rst`` was read in OpenROAD with the slow Liberty
of the cells, the SRAMs and the tile views, and the worst path from ``clk``
to ``reg_clk`` was reported. The path is launched by a ``clk`` edge in the
middle of a register-clock period and captured one core period later::

   Startpoint: g_table[1].u_table_port.bus_ack$_DFFE_PN0P_
   Endpoint: u_regs.s_axi_rdata[0]$_DFFE_PN0P_
      7.1428    7.1428   clock clk (rise edge)
     14.2856   14.2856   clock reg_clk (rise edge)
               13.7419   data required time
                4.7746   slack (MET)

The relation is therefore 7.1428 ns, and neither this session nor the logs
of synthesis, floorplan and placement of ``bf_top`` hold an STA-1010
message. The clocks were ideal, so the slack is a placement figure only.
