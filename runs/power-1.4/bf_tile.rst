.. Written by scripts/power_groups.py bf_tile BUILD on the release run of 1.4 (make power-groups-bf_tile).

Power and area by cell class, bf_tile
=====================================

The following table gives each class of the final database with the power of
the sign-off table (8.616 mW on the sign-off workload).

===========  ======  ==========  ==========  =========  ============  =============
Class         Cells  Area (um2)  Power (mW)  Power (%)  Leakage (mW)  Sign-off area
===========  ======  ==========  ==========  =========  ============  =============
flops         1,899   120,630.4      4.9420      57.36       0.00129  cell_area_um2
clock tree      520    10,607.0      2.2731      26.38       0.00033  cell_area_um2
clock gates      64     1,974.1      0.1410       1.64       0.00003  cell_area_um2
logic         8,160    75,675.0      0.8325       9.66       0.00096  cell_area_um2
buffers       1,150     9,086.5      0.2881       3.34       0.00016  cell_area_um2
delay cells      37       604.2      0.0127       0.15       0.00002  cell_area_um2
ties            306     2,220.8      0.0000       0.00       0.00002  cell_area_um2
diodes            3        16.3      0.0000       0.00       0.00000  cell_area_um2
spares          320     3,810.2      0.1201       1.39       0.00005  cell_area_um2
physical     14,893   119,966.3      0.0064       0.07       0.00640  none
total        27,352   344,590.8      8.6160     100.00       0.00925
===========  ======  ==========  ==========  =========  ============  =============

The following table sets the sums of the classes against sign-off's figures.

==============  ============  ============  ==========  ==============
Figure               Classes      Sign-off  Difference  Difference (%)
==============  ============  ============  ==========  ==============
power_mw              8.6160        8.6160     +0.0000         +0.0000
placed_cells          12,459        12,459          +0         +0.0000
cell_area_um2   224,624.5344  224,624.5344     +0.0000         +0.0000
clock_power_mw        2.4141        2.4141     +0.0000         +0.0000
==============  ============  ============  ==========  ==============
