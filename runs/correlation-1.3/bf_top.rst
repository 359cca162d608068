.. Written by scripts/correlation.sh bf_top BUILD OUT on the release 1.3 build, with the platform's layer RC.

bf_top flow and sign-off correlation
====================================

1. Views
--------

The flow view is the global-routed database of bf_top (5_1_grt.odb) in the session that the flow's global route stage opens: both corners, the stage's SDC, the platform's layer RC and parasitics estimated from the global routes. The sign-off view is sign-off's final database with its slow SPEF, its slow Liberty and its constraints as read (func mode). Hold is taken from sign-off's table of the fast corner. The worst slacks of both views match the recorded figures within 2 ps, and the sign-off view's setup slack at every endpoint differs from sign-off's table by 0.00 ps at most.

The worst slacks of the two views are listed below.

==================  ==========  =========
View                Setup (ns)  Hold (ns)
==================  ==========  =========
flow, global route  +0.528      +0.050
sign-off            +0.565      +0.019
==================  ==========  =========

2. Matching
-----------

Nets are matched by name, endpoints by pin and check. Nets and endpoints that the ECO or the finish stage added after global route have no flow figure.

The matched counts follow.

=================  =======  ========  ======
Item               Matched  Sign-off  Share
=================  =======  ========  ======
nets with a limit  11043    11084     99.6%
setup endpoints    4818     4820      100.0%
hold endpoints     4814     4814      100.0%
=================  =======  ========  ======

3. Capacitance
--------------

The ratio of sign-off's capacitance to the flow's is taken over the 541 matched nets above 30% of their limit at sign-off. The margin is the share of the limit that the flow's repair must keep free for a net at that ratio to stay within its limit at sign-off.

The distribution of the capacitance ratio is given below.

==========  ===============  ==========
Percentile  Sign-off / flow  Margin (%)
==========  ===============  ==========
p50         1.329            25
p90         2.438            59
p95         2.618            62
p99         2.854            65
max         3.075            67
==========  ===============  ==========

The nets with the largest ratios are listed below (values in fF, span of the pins at sign-off in um). Routed is the capacitance of the routed layout before the ECO.

=======  ============================  ====  ======  ========  =====  =====  ====  ================================
Net      Driver                        Flow  Routed  Sign-off  Limit  Ratio  Span  Note
=======  ============================  ====  ======  ========  =====  =====  ====  ================================
net5277  sg13g2_buf_1                  76    228     235       300    3.07   813   -
net5224  sg13g2_buf_1                  39    119     117       300    2.98   392   -
_0016_   sg13g2_nor2_1                 43    125     128       300    2.98   431   -
_1669_   sg13g2_o21ai_1                43    124     127       300    2.96   434   -
net5264  sg13g2_buf_2                  133   386     388       600    2.92   1234  -
net5640  sg13g2_buf_2                  93    268     267       600    2.86   952   -
net5236  sg13g2_buf_1                  64    164     182       300    2.84   692   -
_1635_   sg13g2_o21ai_1                37    105     106       300    2.84   348   -
net5275  sg13g2_buf_1 to sg13g2_buf_2  99    236     280       600    2.82   897   driver resized, named by the ECO
_1632_   sg13g2_o21ai_1                32    81      90        300    2.79   310   -
=======  ============================  ====  ======  ========  =====  =====  ====  ================================

The loaded nets split by the share of their global route on Metal5, the level's top routing layer: 191 nets run more than half of it there and 350 do not.

The capacitance ratio of both groups is given below.

==========  =============  ==========
Percentile  Mostly Metal5  Other nets
==========  =============  ==========
p50         2.163          1.141
p90         2.696          1.482
p95         2.792          1.548
p99         2.977          1.766
max         3.075          1.895
==========  =============  ==========

The ratio splits at the routed layout before the ECO, whose wires the ECO extracted at nominal RC (scaled here to sign-off's slow corner). Over the 537 loaded nets whose loads did not change, the first column is the routed layout against the flow's estimate and the second is sign-off against the routed layout.

The distribution of both steps is given below.

==========  =============  =================
Percentile  Routed / flow  Sign-off / routed
==========  =============  =================
p50         1.332          1.000
p90         2.432          1.122
p95         2.621          1.174
p99         2.888          1.373
max         3.036          1.573
==========  =============  =================

4. Slew
-------

The ratio of sign-off's slew to the flow's is taken over the 711 matched nets above 30% of their limit at sign-off. The margin is the share of the limit that the flow's repair must keep free for a net at that ratio to stay within its limit at sign-off.

The distribution of the slew ratio is given below.

==========  ===============  ==========
Percentile  Sign-off / flow  Margin (%)
==========  ===============  ==========
p50         1.303            23
p90         2.336            57
p95         2.526            60
p99         2.716            63
max         3.045            67
==========  ===============  ==========

The nets with the largest ratios are listed below (values in ps, span of the pins at sign-off in um).

==========  ==============  ====  ========  =====  =====  ====  ====
Net         Driver          Flow  Sign-off  Limit  Ratio  Span  Note
==========  ==============  ====  ========  =====  =====  ====  ====
net5277     sg13g2_buf_1    489   1490      2507   3.05   813   -
net5264     sg13g2_buf_2    446   1310      2507   2.94   1234  -
_0016_      sg13g2_nor2_1   566   1626      2507   2.87   431   -
net5640     sg13g2_buf_2    308   877       2507   2.85   952   -
_1669_      sg13g2_o21ai_1  676   1908      2507   2.82   434   -
net5236     sg13g2_buf_1    411   1155      2507   2.81   692   -
net5662     sg13g2_buf_2    441   1200      2507   2.72   1132  -
sum_iq[7]   bf_tile         451   1224      2507   2.72   661   -
sum_iq[30]  bf_tile         443   1197      2507   2.71   676   -
_1635_      sg13g2_o21ai_1  593   1600      2507   2.70   348   -
==========  ==============  ====  ========  =====  =====  ====  ====

The loaded nets split by the share of their global route on Metal5, the level's top routing layer: 247 nets run more than half of it there and 464 do not.

The slew ratio of both groups is given below.

==========  =============  ==========
Percentile  Mostly Metal5  Other nets
==========  =============  ==========
p50         2.093          1.128
p90         2.589          1.486
p95         2.670          1.646
p99         2.862          1.916
max         3.045          2.029
==========  =============  ==========

5. Setup slack
--------------

The difference is the flow's setup slack at the slow corner less sign-off's, over the 339 matched endpoints with a sign-off slack under 1.5 ns. A positive difference is a flow that reads the endpoint as better than sign-off does.

The distribution of the setup difference is given below.

==========  ====================
Percentile  Flow - sign-off (ns)
==========  ====================
p50         +0.012
p90         +0.560
p95         +0.602
p99         +1.164
max         +1.758
==========  ====================

6. Hold slack
-------------

The difference is the flow's hold slack at the fast corner less sign-off's, over the 4558 matched endpoints with a sign-off slack under 1.5 ns. A positive difference is a flow that reads the endpoint as better than sign-off does.

The distribution of the hold difference is given below.

==========  ====================
Percentile  Flow - sign-off (ns)
==========  ====================
p50         +0.009
p90         +0.062
p95         +0.110
p99         +0.230
max         +0.544
==========  ====================
