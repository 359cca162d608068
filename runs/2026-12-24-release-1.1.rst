..
   ===========================================================================
   2026-12-24-release-1.1.rst   Release run of both levels at dfaf387
   ===========================================================================

===================================
Release run at dfaf387, 2026-12-24
===================================

A fresh clone of the repository at commit ``dfaf387`` with an empty build
folder ran ``make signoff`` (``scripts/signoff.sh``) without
``SIGNOFF_RECORD``, so that nothing in the clone changed and the hand-off
manifests name the commit without ``-dirty``. Sign-off's ``record`` check
held both levels to the figures that ``runs/signoff.csv`` holds at that
commit, which the runs of ``2026-12-24-spares.rst`` recorded. The tile and
the top were built with 8 threads on CPUs 0 to 7, and the tile's sign-off
ran on CPUs 8 to 14 while the top was built. The commit adds to release
1.0 (``5ae38c3``) the spare cells of both levels, the ECO's routed round,
and the hand-off changes. The RTL is unchanged.

Result
======

Both levels give ``SIGNOFF PASS``, and all 26 steps of ``make signoff``
pass::

   SIGNOFF PASS bf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS bf_top: 31 passed; not applicable: frozen, rebuilt, faults
   === signoff: 26 passed, 0 failed

``signoff run --release`` then ran at both levels in the same clone, each
into a folder of its own (``build/signoff_release/LEVEL``), and gave
``SIGNOFF PASS`` with 29 and 31 checks. Its DRC leaves out the kit's extra
rules, as it does for a release of over 10,000 cells, and checks no
density. The clone was still clean after every run (``git status`` empty).

The final netlists of both levels equal those of the runs in
``2026-12-24-spares.rst``, and the top's database has the same sha256
(``7f13b39f...``), so the flow repeated exactly. The figures against
release 1.0 are given in the following table.

===============================  =============  =============  =============  =============
Figure                           bf_tile 1.0    bf_tile 1.1    bf_top 1.0     bf_top 1.1
===============================  =============  =============  =============  =============
Placed cells (without fill)      13,544         13,823         13,518         13,874
Spare cells                      none           280            none           280
Cell area                        232,040 um2    235,578 um2    239,846 um2    244,476 um2
Utilization, final               63.75%         64.72%         77.22%         77.37%
Setup, slow corner               +0.281 ns      +0.342 ns      +0.456 ns      +0.057 ns
Hold, fast corner                +0.050 ns      +0.056 ns      +0.041 ns      +0.030 ns
Wire length                      535,900 um     540,402 um     1,219,000 um   1,206,408 um
Power                            9.05 mW        9.21 mW        75.24 mW       75.97 mW
Static IR drop, worst rail       0.060%         0.085%         0.53%          0.55%
===============================  =============  =============  =============  =============

The top's utilization counts the macros. Its setup slack fell by 0.40 ns,
on a path from ``u_regs.access_address[2]`` (``reg_clk``) to
``g_table[1].u_table_port.bus_read_data[30]`` through fanout buffers of
size 1 and 2, one of which drives 241 fF in 1.14 ns. That path holds no
cell of the ECO's routed round, and its cause was not traced further.

Project checks
==============

Flat timing passes: setup +0.057 ns and hold +0.027 ns in both modes,
latest ``clk`` insertion 3.537 ns (slow) and 1.461 ns (fast), skew 0.381 ns
and 0.158 ns, ``clk`` port registers -0.093 to +0.118 ns against the mean
at slow, ``reg_clk`` mean +0.101 ns after the ``clk`` mean. The scan shift
of both final netlists returned every chain at its listed length (4 chains
of 474 and 475 in the tile, 22 at the top). The latency check gave 8 cycles
at most over 44,852 sums, and the four-state, table-port, antenna and
floorplan checks passed, each with its bad input.

Hand-off
========

``build/handoff/LEVEL`` holds, for each level, the GDS, LEF, Liberty of
three corners, both netlists, sign-off's SPEF of each corner, an SDC of each
mode and corner with its reference pins, the timing check, the scan chain
list and the spare list. The manifests name ``dfaf387``. The timing from
the hand-off files alone, with the project's SDC and with the hand-off SDC,
equalled sign-off's figure in every mode and corner to 1 fs, as the
following lines of ``bf_top_timing_check.txt`` show::

   Mode   Corner Check   Project SDC  Hand-off SDC   Sign-off  Hand-off - sign-off
   func   slow   setup      0.057220      0.057220   0.057220             0.000000
   func   fast   hold       0.030073      0.030073   0.030073             0.000000
   shift  fast   hold       0.030073      0.030073   0.030073             0.000000

The tile's table gives +0.342193 ns of setup at slow and +0.055937 ns of
hold at fast in the same way. The top's models carry 325 pin limits each,
and their leakage is 91.1 uW at slow, 79.4 uW at typical and 270.2 uW at
fast, four tiles included.

Bad inputs
==========

Each new check was seen to fail on a bad input in this run:
``make handoff-timing-bad`` (the tile's hold budget of the feed inputs
removed), ``make spare-list-bad`` (a spare input off its tie),
``make check-floorplan-spares-bad`` (a spare flop's clock on a tie) and
``make scan-shift-bad`` (a chain cut, and a list with one flop left out).
The rules of the top's pin limits were seen to fail by hand on copies of
the project, not by a target: a ``set_load`` of 0.2 pF in both SDCs gave
"the block's sign-off would not hold" on 8 ``s_axi_rdata`` pins, a
``set_max_transition`` of 0.1 ns on ``adc_valid`` gave "max_transition
0.1000 ns is below the 0.1725 ns of the constraints' driver", and a
``set_load`` in the functional SDC alone gave "func.sdc and shift.sdc set
different port drivers, loads or limits". The chain list's rule on scan
flops outside every chain failed by hand on a database copy in which one
spare flop's SCE was moved to ``scan_en``. Those hand runs were made on
release 1.0's databases.

Not checked
===========

No DRC of the flattened layout was run, and density was not checked. The spare cells were
not used in a trial metal-only change.
