..
   ===========================================================================
   interface.rst   Ports and registers of bf_top
   ===========================================================================

==================================
Morondava-BF ports and registers
==================================

1. Ports
========

The block has the ports given in the following table. Inputs are sampled and
outputs are driven on the rising edge of the clock named. Budgets count from
the mean clock arrival at the port registers.

======================  ====  ======  =======  ======  ========================
Port                    Dir   Bits    Clock    Edge    Meaning
======================  ====  ======  =======  ======  ========================
clk                     in    1                SW      core clock, 140 MHz
reg_clk                 in    1                SW      register clock, 70 MHz
rst_n                   in    1       clk      SW      ``clk`` domain reset
reg_rst_n               in    1       reg_clk  SW      ``reg_clk`` domain reset
adc_data                in    128     clk      north   eight lanes of {I, Q}
adc_valid               in    1       clk      north   sample valid
tx_line_start           in    1       clk      south   line start request
out_iq                  out   32      clk      south   {I, Q} of a sum
out_tag                 out   4       clk      south   {tile, subarray}
out_valid               out   1       clk      south   a sum is presented
s_axi_awaddr            in    13      reg_clk  east    write address
s_axi_awvalid           in    1       reg_clk  east
s_axi_awready           out   1       reg_clk  east
s_axi_wdata             in    32      reg_clk  east    write data
s_axi_wstrb             in    4       reg_clk  east    byte strobes
s_axi_wvalid            in    1       reg_clk  east
s_axi_wready            out   1       reg_clk  east
s_axi_bresp             out   2       reg_clk  east    OKAY (0) or SLVERR (2)
s_axi_bvalid            out   1       reg_clk  east
s_axi_bready            in    1       reg_clk  east
s_axi_araddr            in    13      reg_clk  east    read address
s_axi_arvalid           in    1       reg_clk  east
s_axi_arready           out   1       reg_clk  east
s_axi_rdata             out   32      reg_clk  east    read data
s_axi_rresp             out   2       reg_clk  east    OKAY (0) or SLVERR (2)
s_axi_rvalid            out   1       reg_clk  east
s_axi_rready            in    1       reg_clk  east
test_mode               in    1                west    test mode
scan_en                 in    1                west    scan shift enable
scan_in                 in    22               west    scan chain inputs
scan_out                out   22               west    scan chain outputs
======================  ====  ======  =======  ======  ========================

The port budgets are given in the following table.

===================================  ======  ===============
Ports                                Side    Budget
===================================  ======  ===============
adc_data, adc_valid                  north   input 2.9 ns
tx_line_start                        south   input 3.9 ns
out_iq, out_tag, out_valid           south   output 3.6 ns
s_axi_*                              east    6.4 ns both ways
===================================  ======  ===============

2. Sample and output streams
============================

2.1 Input stream
----------------

``adc_data`` and ``adc_valid`` are sampled in every ``clk`` cycle. Lane L is
``adc_data[16L+15:16L]`` with I in bits 16L+15 to 16L+8. ``adc_data`` is
ignored in cycles with ``adc_valid`` = 0. Slots, periods and line starts
follow section 3 of the specification. A sample that is presented in the same
port cycle as ``tx_line_start`` is slot 0 of the new line, and a sample that
is presented one cycle before it belongs to the previous line.

2.2 Output stream
-----------------

Each cycle with ``out_valid`` = 1 presents one subarray sum. ``out_iq[31:16]``
is I and ``out_iq[15:0]`` is Q, both 16-bit two's complement in the range
-32767 to 32767 (specification section 5.3), so the word 0x8000 is never
presented. Releases 1.0 and 1.1 present -32768 for a sum at or below it.
``out_tag[3:2]`` is the tile t and ``out_tag[1:0]`` the subarray j, so the
16 elements are slots 8j to 8j+7 of lanes 2t and 2t+1. The output has no
backpressure. While ``out_valid`` = 0, ``out_iq`` and ``out_tag`` keep the
values of the last sum, and after ``rst_n`` they are zero until the first
sum. Timing and order are given in section 6 of the specification.

3. Registers
============

3.1 Register map
----------------

The register bus is an AXI4-Lite slave with 32-bit data and 13-bit byte
addresses. Address bits 1 and 0 are ignored. The map is given in the
following table.

=============  ==============  ======  ========  =================================
Address        Name            Access  Reset     Contents
=============  ==============  ======  ========  =================================
0x0000         CTRL            RW      0x0       bit 0 ACQ_EN
0x0004         STATUS          RO      0x0       bit 0 ACQ_ACTIVE, bit 1 LINE_ACTIVE
0x0008         ZONE_START[2]   RW      0xFFFF    bits 15:0, first period of zone 2
0x000C         ZONE_START[3]   RW      0xFFFF    zone 3
0x0010         ZONE_START[4]   RW      0xFFFF    zone 4
0x0014         ZONE_START[5]   RW      0xFFFF    zone 5
0x0018         ZONE_START[6]   RW      0xFFFF    zone 6
0x001C         ZONE_START[7]   RW      0xFFFF    zone 7
0x1000-0x17FF  TABLE0          RW      none      delay table 0 (lanes 0 to 3)
0x1800-0x1FFF  TABLE1          RW      none      delay table 1 (lanes 4 to 7)
=============  ==============  ======  ========  =================================

Unused bits read as zero and ignore writes. A write updates the bytes whose
strobe is 1. An access to any other address completes with SLVERR, writes
nothing and reads zero. A write to STATUS completes with SLVERR.

``STATUS.ACQ_ACTIVE`` is the acquisition enable at the table port and
``STATUS.LINE_ACTIVE`` is 1 while a line is acquired.

3.2 Zone registers
------------------

A write to a ZONE_START register while ``CTRL.ACQ_EN`` = 1 completes with
SLVERR and changes nothing. Zone registers therefore change only while
acquisition is disabled.

3.3 Table window
----------------

Table address 0x1000 + 0x800 x table + 8 x index + 4 x half reaches half
``half`` of word ``index`` = {entry[2:0], slot[4:0]}. Half 0 is bits 31:0
(lanes 0 and 1 of the table, lane 0 in bits 15:0) and half 1 is bits 63:32.
Byte strobe k of a write sets bits 32 x half + 8k to 32 x half + 8k + 7 of
the word and leaves the others.

Table accesses are decided at the table port in the ``clk`` domain, where
the acquisition enable also takes effect. An access that finds the enable at
the table port at 1 completes with SLVERR, changes nothing and reads zero.
One that finds it at 0 is performed and completes with OKAY.

4. Transfers
============

4.1 Channels
------------

The slave handles one access at a time. A write is accepted when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both 1, in a cycle with
``s_axi_awready`` = ``s_axi_wready`` = 1 (the two readies are 1 only in a
cycle in which both valids are 1, while the master holds its valids as
AXI4-Lite requires), and a read when ``s_axi_arvalid``
is 1 in a cycle with ``s_axi_arready`` = 1. The response stays valid until
the master takes it, and no new access is accepted before then. Valid
signals may rise in any order, and the slave waits for both halves of a
write.

4.2 Requests that meet
----------------------

The outcome of requests that meet on one address or resource is given in the
following table.

====================================================  ==========================================
Case                                                  Outcome
====================================================  ==========================================
write and read both valid at the ``reg_clk`` edge     the write is accepted first and completes
before acceptance, where the slave chooses            before the read is accepted, so a read of
                                                      the same address returns the new value; a
                                                      read chosen there is accepted first even if
                                                      the write becomes whole before its
                                                      acceptance
CTRL write and a table access                         the order of acceptance; an access after
                                                      a write of ACQ_EN = 1 gets SLVERR, and
                                                      one after ACQ_EN = 0 is performed
table access and the first table read of a line       the access is performed only if the
                                                      enable at the table port is 0, and then
                                                      no line can be acquired in that cycle
two writes to one address                             the order of acceptance
====================================================  ==========================================

The enable at the table port follows ``CTRL.ACQ_EN`` one ``clk`` cycle after
the write, which is before the next access can be accepted.

4.3 Acquisition and tables
--------------------------

Software loads the tables and zone registers with ``CTRL.ACQ_EN`` = 0, then
sets ``ACQ_EN``. The next line start is the first acquired line. A line
start that takes effect (section 3.2 of the specification) 3 or more cycles
after the write of ``ACQ_EN`` = 1 is accepted is acquired, and one that takes
effect up to 2 cycles after it is not, with the cycles counted as in the
stop window of section 3.3 of the specification. Setting
``ACQ_EN`` to 0 stops acquisition at once (section 3.3 of the
specification), after which the tables can be accessed again.

5. Resets and the bus
=====================

No access is accepted after the second ``reg_clk`` edge that follows a fall
of ``reg_rst_n`` or ``rst_n``, for as long as the reset stays low, or before
both synchronizers have released their domains. ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are then 0, and ``s_axi_bvalid`` and
``s_axi_rvalid`` are 0 from the ``reg_clk`` edge that starts the internal
``reg_clk`` reset. An access accepted at one of the two edges after the fall
is dropped by ``reg_rst_n``. Under ``rst_n`` a register access completes as
usual and a table access ends with SLVERR.

An access presented in the first ``reg_clk`` cycle after the later of the
two reset releases, and held as AXI4-Lite requires, is accepted within 8
``reg_clk`` cycles of that release and completes as usual.

A ``clk`` reset while an accepted access waits for the table port ends that
access with SLVERR (read data zero) within 4 ``reg_clk`` cycles of the
``rst_n`` pin falling. The addressed table word then holds either the old or
the new value, and any late answer from the table port is discarded. A
``reg_rst_n`` reset drops the response of any access in progress.
