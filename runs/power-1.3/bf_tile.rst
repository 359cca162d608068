.. Written by scripts/power_groups.py bf_tile BUILD on the release 1.3 build (make power-groups-bf_tile).

Power and area by cell class, bf_tile
=====================================

The following table gives each class of the final database with the power of
the sign-off table (9.238 mW on the sign-off workload).

===========  ======  ==========  ==========  =========  ============  =============
Class         Cells  Area (um2)  Power (mW)  Power (%)  Leakage (mW)  Sign-off area
===========  ======  ==========  ==========  =========  ============  =============
flops         1,899   120,635.8      4.9596      53.69       0.00129  cell_area_um2
clock tree      507    11,470.6      2.8868      31.25       0.00037  cell_area_um2
clock gates      64     1,974.1      0.1418       1.54       0.00003  cell_area_um2
logic         8,160    75,629.6      0.8347       9.04       0.00095  cell_area_um2
buffers       1,126     8,852.5      0.2754       2.98       0.00015  cell_area_um2
delay cells      38       620.5      0.0123       0.13       0.00002  cell_area_um2
ties          1,856    13,470.1      0.0001       0.00       0.00011  cell_area_um2
diodes            4        21.8      0.0000       0.00       0.00000  cell_area_um2
spares          320     3,810.2      0.1203       1.30       0.00005  cell_area_um2
physical     16,069   127,488.8      0.0068       0.07       0.00675  none
total        30,043   363,974.1      9.2378     100.00       0.00972
===========  ======  ==========  ==========  =========  ============  =============

The following table sets the sums of the classes against sign-off's figures.

==============  ============  ============  ==========  ==============
Figure               Classes      Sign-off  Difference  Difference (%)
==============  ============  ============  ==========  ==============
power_mw              9.2378        9.2378     +0.0000         +0.0000
placed_cells          13,974        13,974          +0         +0.0000
cell_area_um2   236,485.2672  236,485.2672     +0.0000         +0.0000
clock_power_mw        3.0286        3.0286     +0.0000         +0.0000
==============  ============  ============  ==========  ==============
