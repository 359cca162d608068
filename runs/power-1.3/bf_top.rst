.. Written by scripts/power_groups.py bf_top BUILD on the release 1.3 build (make power-groups-bf_top).

Power and area by cell class, bf_top
====================================

The following table gives each class of the final database with the power of
the sign-off table (76.999 mW on the sign-off workload).

===========  ======  ===========  ==========  =========  ============  ==============
Class         Cells   Area (um2)  Power (mW)  Power (%)  Leakage (mW)  Sign-off area
===========  ======  ===========  ==========  =========  ============  ==============
flops         1,914    121,601.1     12.4832      16.21       0.00132  cell_area_um2
clock tree    1,292     37,333.1     22.2805      28.94       0.00108  cell_area_um2
clock gates       0          0.0      0.0000       0.00       0.00000  cell_area_um2
logic         1,813     15,095.8      0.0934       0.12       0.00019  cell_area_um2
buffers       1,660     17,057.2      0.6894       0.90       0.00037  cell_area_um2
delay cells     713     11,637.6      0.6721       0.87       0.00029  cell_area_um2
ties          3,071     22,288.1      0.0002       0.00       0.00018  cell_area_um2
diodes        3,238     17,625.1      0.0000       0.00       0.00001  cell_area_um2
spares          320      3,810.2      0.1152       0.15       0.00005  cell_area_um2
SRAMs            10    646,525.5      3.6790       4.78       0.00103  macro_area_um2
tiles             4  1,497,946.9     36.9510      47.99       0.03887  macro_area_um2
physical     53,712    591,202.3      0.0354       0.05       0.03538  none
total        67,747  2,982,122.8     76.9994     100.00       0.07877
===========  ======  ===========  ==========  =========  ============  ==============

The power of the tiles is 4 times the total of BUILD/signoff/bf_tile/power/instances.tsv.

The following table sets the sums of the classes against sign-off's figures.

==============  ==============  ==============  ==========  ==============
Figure                 Classes        Sign-off  Difference  Difference (%)
==============  ==============  ==============  ==========  ==============
power_mw               76.9994         76.9994     +0.0000         +0.0000
placed_cells            14,021          14,021          +0         +0.0000
cell_area_um2     246,448.1376    246,448.1376     +0.0000         +0.0000
clock_power_mw         22.2805         22.2805     +0.0000         +0.0000
macro_area_um2  2,144,472.3480  2,144,472.3480     +0.0000         +0.0000
==============  ==============  ==============  ==========  ==============
