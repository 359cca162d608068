..
   ===========================================================================
   README.rst   Table of the flow runs
   ===========================================================================

==========
Flow runs
==========

Each run that decided something has a record of its own in this folder. The
runs are given in the following table. Setup and hold slack are at the slow
and the fast corner with OCV and uncertainty, and before the clock tree the
clocks are ideal. Overflow is that of global routing, and area is the
standard-cell area.

==========  ===============================  ==========  ========  ========  ========  ========  =====  ============
Date        Run                              Stage       WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)
==========  ===============================  ==========  ========  ========  ========  ========  =====  ============
2026-12-23  bf_top, first placement          placement   +0.34     0.00      -0.01     5,338     none   not recorded
2026-12-23  bf_top, register bus fenced      global      failed    failed    failed    none      none   none
                                             placement
2026-12-23  bf_top, pins and keep-outs       placement   +0.29     0.00      0.00      0         none   165,417
2026-12-23  bf_tile, first placement         placement   +0.61     0.00      +0.05     0         none   217,082
2026-12-23  bf_tile, tree of sg13g2_buf_16   clock tree  -2.16     -574.62   +0.04     not run   none   239,303
2026-12-23  bf_tile, tree of buf_4, buf_8    clock tree  -0.07     -0.91     +0.04     not run   none   228,763
==========  ===============================  ==========  ========  ========  ========  ========  =====  ============

Every bf_top run listed here uses a temporary tile abstract from an early
tile placement, so its figures are estimates. No bf_top run has reached
detailed routing, so no DRC count exists yet. The bf_tile runs have
not been routed either.
