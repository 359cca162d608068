.. Written by CORRELATION_OTHER_RC=1 scripts/correlation.sh bf_top BUILD OUT on the release 1.3 build, with flow/lib/top_rc.tcl as the flow's layer RC.

bf_top flow and sign-off correlation
====================================

1. Views
--------

The flow view is the global-routed database of bf_top (5_1_grt.odb) in the session that the flow's global route stage opens: both corners, the stage's SDC, the platform's layer RC and parasitics estimated from the global routes. The sign-off view is sign-off's final database with its slow SPEF, its slow Liberty and its constraints as read (func mode). Hold is taken from sign-off's table of the fast corner. The worst slacks of both views match the recorded figures within 2 ps, and the sign-off view's setup slack at every endpoint differs from sign-off's table by 0.00 ps at most.

The worst slacks of the two views are listed below.

==================  ==========  =========
View                Setup (ns)  Hold (ns)
==================  ==========  =========
flow, global route  -1.794      +0.000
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
p50         1.018            2
p90         1.227            19
p95         1.295            23
p99         1.437            30
max         1.484            33
==========  ===============  ==========

The nets with the largest ratios are listed below (values in fF, span of the pins at sign-off in um). Routed is the capacitance of the routed layout before the ECO.

================================  ================  ====  ======  ========  =====  =====  ====  ====
Net                               Driver            Flow  Routed  Sign-off  Limit  Ratio  Span  Note
================================  ================  ====  ======  ========  =====  =====  ====  ====
_1736_                            sg13g2_nand2_1    131   190     194       300    1.48   701   -
_1721_                            sg13g2_nand2_1    119   178     176       300    1.48   668   -
net5265                           sg13g2_buf_2      277   409     408       600    1.47   950   -
g_table[1].u_feed.far_chain[197]  sg13g2_sdfrbpq_1  99    142     145       300    1.47   492   -
net3359                           sg13g2_sdfrbpq_1  67    76      96        300    1.44   289   -
net5192                           sg13g2_buf_1      122   144     176       300    1.44   687   -
net5278                           sg13g2_buf_2      292   409     418       600    1.43   893   -
_1731_                            sg13g2_nand2_1    136   194     193       300    1.42   707   -
net5443                           sg13g2_buf_2      245   278     343       600    1.40   1020  -
_1349_                            sg13g2_inv_1      157   148     219       300    1.40   707   -
================================  ================  ====  ======  ========  =====  =====  ====  ====

The loaded nets split by the share of their global route on Metal5, the level's top routing layer: 191 nets run more than half of it there and 350 do not.

The capacitance ratio of both groups is given below.

==========  =============  ==========
Percentile  Mostly Metal5  Other nets
==========  =============  ==========
p50         0.970          1.051
p90         1.101          1.282
p95         1.130          1.337
p99         1.158          1.456
max         1.194          1.484
==========  =============  ==========

The ratio splits at the routed layout before the ECO, whose wires the ECO extracted at nominal RC (scaled here to sign-off's slow corner). Over the 537 loaded nets whose loads did not change, the first column is the routed layout against the flow's estimate and the second is sign-off against the routed layout.

The distribution of both steps is given below.

==========  =============  =================
Percentile  Routed / flow  Sign-off / routed
==========  =============  =================
p50         1.014          1.000
p90         1.215          1.122
p95         1.297          1.174
p99         1.419          1.373
max         1.494          1.573
==========  =============  =================

4. Slew
-------

The ratio of sign-off's slew to the flow's is taken over the 711 matched nets above 30% of their limit at sign-off. The margin is the share of the limit that the flow's repair must keep free for a net at that ratio to stay within its limit at sign-off.

The distribution of the slew ratio is given below.

==========  ===============  ==========
Percentile  Sign-off / flow  Margin (%)
==========  ===============  ==========
p50         1.020            2
p90         1.196            16
p95         1.301            23
p99         1.872            47
max         2.029            51
==========  ===============  ==========

The nets with the largest ratios are listed below (values in ps, span of the pins at sign-off in um).

=======  ====================  ====  ========  =====  =====  ====  ===========
Net      Driver                Flow  Sign-off  Limit  Ratio  Span  Note
=======  ====================  ====  ========  =====  =====  ====  ===========
net6240  sg13g2_dlygate4sd3_1  148   301       595    2.03   54    pins spread
net6229  sg13g2_dlygate4sd3_1  136   268       595    1.96   37    -
net6232  sg13g2_dlygate4sd3_1  137   268       595    1.96   49    pins spread
net6237  sg13g2_dlygate4sd3_1  147   285       595    1.94   41    -
net6244  sg13g2_dlygate4sd3_1  158   304       595    1.92   61    pins spread
net6250  sg13g2_dlygate4sd3_1  163   311       595    1.91   57    pins spread
net6242  sg13g2_dlygate4sd3_1  139   264       595    1.89   37    -
net6241  sg13g2_dlygate4sd3_1  173   324       595    1.88   56    -
net6233  sg13g2_dlygate4sd3_1  159   292       595    1.84   53    -
net6230  sg13g2_dlygate4sd3_1  159   291       595    1.84   46    -
=======  ====================  ====  ========  =====  =====  ====  ===========

The loaded nets split by the share of their global route on Metal5, the level's top routing layer: 247 nets run more than half of it there and 464 do not.

The slew ratio of both groups is given below.

==========  =============  ==========
Percentile  Mostly Metal5  Other nets
==========  =============  ==========
p50         0.984          1.038
p90         1.102          1.254
p95         1.128          1.445
p99         1.156          1.916
max         1.199          2.029
==========  =============  ==========

5. Setup slack
--------------

The difference is the flow's setup slack at the slow corner less sign-off's, over the 339 matched endpoints with a sign-off slack under 1.5 ns. A positive difference is a flow that reads the endpoint as better than sign-off does.

The distribution of the setup difference is given below.

==========  ====================
Percentile  Flow - sign-off (ns)
==========  ====================
p50         -0.063
p90         +0.019
p95         +0.061
p99         +0.205
max         +0.493
==========  ====================

6. Hold slack
-------------

The difference is the flow's hold slack at the fast corner less sign-off's, over the 4558 matched endpoints with a sign-off slack under 1.5 ns. A positive difference is a flow that reads the endpoint as better than sign-off does.

The distribution of the hold difference is given below.

==========  ====================
Percentile  Flow - sign-off (ns)
==========  ====================
p50         +0.011
p90         +0.103
p95         +0.170
p99         +0.313
max         +0.682
==========  ====================
