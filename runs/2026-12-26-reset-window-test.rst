..
   ===========================================================================
   2026-12-26-reset-window-test.rst   Bus accesses just after an rst_n fall
   ===========================================================================

============================================
Bus accesses raised just after an rst_n fall
============================================

The register bus may accept an access at the first or second ``reg_clk``
edge after a fall of ``rst_n`` or ``reg_rst_n``, and never from the third
edge on while that reset stays low (Morondava-BF ports and registers,
section 5). The testbench had no trial at that boundary, and its monitor
checked the readies only from the seventh ``clk`` edge of an ``rst_n`` fall
and the fourth ``reg_clk`` edge of a ``reg_rst_n`` fall.

Testbench
=========

Each trial drops ``rst_n`` alone for 8 ``clk`` edges, with the slave idle
and ``reg_rst_n`` high, either just after a ``reg_clk`` edge (phase 0) or
between two (phase 1). Just after the first ``reg_clk`` edge that follows
the fall, a read, or a write with both valids together, is raised and held
until it is accepted. A trial fails if the access is accepted from the third
``reg_clk`` edge after the fall while ``rst_n`` is low, or later than 8
``reg_clk`` cycles after the release. The response must be that of the
register model, or SLVERR for a table access taken before the release, and
the address is read back 16 ``clk`` cycles after the response. The trials
read and write ZONE_START[3] (0x000C) and a table half (table 0 in phase 0,
table 1 in phase 1), eight in all. They run at the end of
``+test=rst_clk``, before its last line, and ``+test=rst_window`` runs them
alone on the main case.

The monitor now requires ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` to be 0 from the third ``reg_clk`` edge after the fall of
either reset. The time that ``rst_n`` is low is counted on ``reg_clk`` for
this check, because the ``clk`` counter may or may not have taken an edge
that both clocks share.

Cause of the failures
=====================

``bf_regs`` registers the synchronized ``clk`` reset on ``reg_clk``
(``clk_ready``) and decides acceptance from that register, so it sees the
reset one ``reg_clk`` cycle late. An access raised after the first edge is
chosen at the second edge from the stale ``clk_ready``, its ready rises
after that edge, and it is accepted at the third edge. The mend reads the
synchronized reset as data (``assign clk_ready = clk_rst_n``) and removes
the register. The runs with the mend applied it to the working tree, before
it was committed.

Runs
====

Both runs used ``taskset -c 10-13`` and 4 threads. The run on the unmended
RTL was::

    signoff run signoff/bf_top.toml --only lock,design,bench -j 4 \
        --out /var/cache/morondava/tb29/sign_top_unmended

It failed in two runs. Every trial of ``rst_clk`` was accepted at the third
edge, and the random traffic of ``rst_both`` met the same case once::

    FAIL  bench        14 of 16 items passed, 160 s
    ERROR cycle 20267: AXI ready during reset (rst_n low 3 reg_clk and 6 clk edges, reg_rst_n low 0)
    ERROR cycle 20271: read of 000c accepted at reg_clk edge 3 after an rst_n fall (phase 0), rst_n still low
    ERROR cycle 20307: read of 12d0 accepted at reg_clk edge 3 after an rst_n fall (phase 0), rst_n still low
    ERROR cycle 20351: write of 000c accepted at reg_clk edge 3 after an rst_n fall (phase 0), rst_n still low
    ERROR cycle 20387: write of 12dc accepted at reg_clk edge 3 after an rst_n fall (phase 0), rst_n still low
    ERROR cycle 20457: AXI ready during reset (rst_n low 3 reg_clk and 5 clk edges, reg_rst_n low 0)
    ERROR cycle 20461: read of 000c accepted at reg_clk edge 3 after an rst_n fall (phase 1), rst_n still low
    ERROR cycle 20495: read of 1ad0 accepted at reg_clk edge 3 after an rst_n fall (phase 1), rst_n still low
    ERROR cycle 20537: write of 000c accepted at reg_clk edge 3 after an rst_n fall (phase 1), rst_n still low
    ERROR cycle 20571: write of 1adc accepted at reg_clk edge 3 after an rst_n fall (phase 1), rst_n still low
    BENCH FAIL: 16 errors
    ERROR cycle 17397: AXI ready during reset (rst_n low 3 reg_clk and 6 clk edges, reg_rst_n low 1)
    BENCH FAIL: 1 errors

Each trial gave one monitor line and one trial line, so the eight trials
gave 16 errors. The responses were those of the model (OKAY for 0x000C,
SLVERR for the table halves), so only the acceptance failed. With the mend,
the same command (``--out /var/cache/morondava/tb29/sign_top_mended``) and
the tile's (``signoff/bf_tile.toml``, ``--out
/var/cache/morondava/tb29/sign_tile_mended``) passed every run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 155 s
    figures: bench_cycles_per_sum=2 bench_cycles=21637

The runs that changed are given in the following table.

==========================  ====================  ====================  ====================
Run                         Before the change     Unmended RTL          Mended RTL
==========================  ====================  ====================  ====================
``rst_clk``                 PASS, 21,063 cycles   FAIL, 16 errors       PASS, 21,545 cycles
``rst_both +seed=3``        PASS                  FAIL, 1 error         PASS
``rst_window`` (by hand)    none                  FAIL, 16 errors       PASS, 18,338 cycles
``workload``                PASS, 21,639 cycles   PASS, 21,639 cycles   PASS, 21,637 cycles
==========================  ====================  ====================  ====================

The trials add 482 ``clk`` cycles to ``rst_clk``, and its run still takes
0.3 s. ``rst_window`` alone takes 0.27 s, most of it in loading the tables.
All twelve runs of the top took 5.6 s of simulation. ``rst_both`` passed on
the mended RTL with seeds 1 to 12 and failed on the unmended RTL with seeds
3, 4 and 6.

Not checked
===========

``+test=rst_window`` has no run of its own in ``designs/*.json``. Sign-off
allows a bench twelve runs and both designs list twelve, and a thirteenth
fails the design check (``fail bench/runs: 13 runs (at most 12)``), so the
trials run inside ``rst_clk``. Neither RTL accepts an access at the second
edge, so that allowed case and its dropped or SLVERR answer are not
reached, and the trials run with ``CTRL.ACQ_EN`` = 0 only. No trial drops
``reg_rst_n``, which the tightened monitor alone covers. The monitor stops
at the pin's release and does not check the two ``clk`` edges until the
synchronizer releases. The tile's bench was not run on the unmended RTL,
and coverage, mutants and gate-level runs were not repeated.
