.. Written by scripts/power_groups.py bf_top BUILD on the development build of release 1.4, top P4 (make power-groups-bf_top).

Power and area by cell class, bf_top
====================================

The following table gives each class of the final database with the power of
the sign-off table (65.883 mW on the sign-off workload).

===========  ======  ===========  ==========  =========  ============  ==============
Class         Cells   Area (um2)  Power (mW)  Power (%)  Leakage (mW)  Sign-off area
===========  ======  ===========  ==========  =========  ============  ==============
flops         1,914    121,555.7     12.4228      18.86       0.00131  cell_area_um2
clock tree    1,187     21,012.6     13.7156      20.82       0.00056  cell_area_um2
clock gates       0          0.0      0.0000       0.00       0.00000  cell_area_um2
logic         1,813     15,041.4      0.0674       0.10       0.00019  cell_area_um2
buffers       1,424     14,718.4      0.7195       1.09       0.00032  cell_area_um2
delay cells     638     10,412.8      0.6619       1.00       0.00026  cell_area_um2
ties            658      4,775.5      0.0000       0.00       0.00004  cell_area_um2
diodes          276      1,502.3      0.0000       0.00       0.00000  cell_area_um2
spares          320      3,810.2      0.1142       0.17       0.00005  cell_area_um2
SRAMs            10    646,525.5      3.6751       5.58       0.00103  macro_area_um2
tiles             4  1,419,107.6     34.4629      52.31       0.03699  macro_area_um2
physical     63,062    724,313.9      0.0439       0.07       0.04390  none
total        71,306  2,982,776.0     65.8835     100.00       0.08465
===========  ======  ===========  ==========  =========  ============  ==============

The power of the tiles is 4 times the total of BUILD/signoff/bf_tile/power/instances.tsv.

The following table sets the sums of the classes against sign-off's figures.

==============  ==============  ==============  ==========  ==============
Figure                 Classes        Sign-off  Difference  Difference (%)
==============  ==============  ==============  ==========  ==============
power_mw               65.8835         65.8835     +0.0000         +0.0000
placed_cells             8,230           8,230          +0         +0.0000
cell_area_um2     192,828.9888    192,828.9888     +0.0000         +0.0000
clock_power_mw         13.7156         13.7156     +0.0000         +0.0000
macro_area_um2  2,065,633.0392  2,065,633.0392     +0.0000         +0.0000
==============  ==============  ==============  ==========  ==============
