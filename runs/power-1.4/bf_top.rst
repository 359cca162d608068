.. Written by scripts/power_groups.py bf_top BUILD on the release run of 1.4 (make power-groups-bf_top).

Power and area by cell class, bf_top
====================================

The following table gives each class of the final database with the power of
the sign-off table (66.309 mW on the sign-off workload).

===========  ======  ===========  ==========  =========  ============  ==============
Class         Cells   Area (um2)  Power (mW)  Power (%)  Leakage (mW)  Sign-off area
===========  ======  ===========  ==========  =========  ============  ==============
flops         1,913    121,492.2     12.2849      18.53       0.00131  cell_area_um2
clock tree    1,205     21,707.5     14.1826      21.39       0.00058  cell_area_um2
clock gates       0          0.0      0.0000       0.00       0.00000  cell_area_um2
logic         1,841     15,378.9      0.0661       0.10       0.00019  cell_area_um2
buffers       1,450     15,511.3      0.7755       1.17       0.00035  cell_area_um2
delay cells     696     11,361.8      0.7018       1.06       0.00028  cell_area_um2
ties            653      4,739.2      0.0000       0.00       0.00004  cell_area_um2
diodes          525      2,857.7      0.0000       0.00       0.00000  cell_area_um2
spares          320      3,810.2      0.1148       0.17       0.00005  cell_area_um2
SRAMs            10    646,525.5      3.6757       5.54       0.00103  macro_area_um2
tiles             4  1,419,107.6     34.4638      51.97       0.03699  macro_area_um2
physical     62,710    720,284.1      0.0437       0.07       0.04366  none
total        71,327  2,982,776.0     66.3088     100.00       0.08449
===========  ======  ===========  ==========  =========  ============  ==============

The power of the tiles is 4 times the total of /var/cache/morondava/rel/signoff/bf_tile/power/instances.tsv.

The following table sets the sums of the classes against sign-off's figures.

==============  ==============  ==============  ==========  ==============
Figure                 Classes        Sign-off  Difference  Difference (%)
==============  ==============  ==============  ==========  ==============
power_mw               66.3088         66.3088     +0.0000         +0.0000
placed_cells             8,603           8,603          +0         +0.0000
cell_area_um2     196,858.7712    196,858.7712     +0.0000         +0.0000
clock_power_mw         14.1826         14.1826     +0.0000         +0.0000
macro_area_um2  2,065,633.0392  2,065,633.0392     +0.0000         +0.0000
==============  ==============  ==============  ==========  ==============
