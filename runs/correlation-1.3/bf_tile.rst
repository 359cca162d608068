.. Written by scripts/correlation.sh bf_tile BUILD OUT on the release 1.3 build, with the platform's layer RC.

bf_tile flow and sign-off correlation
=====================================

1. Views
--------

The flow view is the global-routed database of bf_tile (5_1_grt.odb) in the session that the flow's global route stage opens: both corners, the stage's SDC, the platform's layer RC and parasitics estimated from the global routes. The sign-off view is sign-off's final database with its slow SPEF, its slow Liberty and its constraints as read (func mode). Hold is taken from sign-off's table of the fast corner. The worst slacks of both views match the recorded figures within 2 ps, and the sign-off view's setup slack at every endpoint differs from sign-off's table by 0.00 ps at most.

The worst slacks of the two views are listed below.

==================  ==========  =========
View                Setup (ns)  Hold (ns)
==================  ==========  =========
flow, global route  +0.264      +0.062
sign-off            +0.318      +0.054
==================  ==========  =========

2. Matching
-----------

Nets are matched by name, endpoints by pin and check. Nets and endpoints that the ECO or the finish stage added after global route have no flow figure.

The matched counts follow.

=================  =======  ========  ======
Item               Matched  Sign-off  Share
=================  =======  ========  ======
nets with a limit  13773    13773     100.0%
setup endpoints    3919     3919      100.0%
hold endpoints     3919     3919      100.0%
=================  =======  ========  ======

3. Capacitance
--------------

The ratio of sign-off's capacitance to the flow's is taken over the 44 matched nets above 30% of their limit at sign-off. The margin is the share of the limit that the flow's repair must keep free for a net at that ratio to stay within its limit at sign-off.

The distribution of the capacitance ratio is given below.

==========  ===============  ==========
Percentile  Sign-off / flow  Margin (%)
==========  ===============  ==========
p50         1.061            6
p90         1.141            12
p95         1.157            14
p99         1.184            16
max         1.200            17
==========  ===============  ==========

The nets with the largest ratios are listed below (values in fF, span of the pins at sign-off in um).

=======  ============  ====  ========  =====  =====  ====  ====
Net      Driver        Flow  Sign-off  Limit  Ratio  Span  Note
=======  ============  ====  ========  =====  =====  ====  ====
net4651  sg13g2_buf_1  89    107       300    1.20   273   -
net4599  sg13g2_buf_1  111   129       300    1.16   362   -
net4559  sg13g2_buf_1  95    110       300    1.16   243   -
net4663  sg13g2_buf_1  86    99        300    1.15   266   -
net4306  sg13g2_buf_1  112   128       300    1.14   328   -
net4726  sg13g2_buf_1  100   113       300    1.14   291   -
net4712  sg13g2_buf_1  113   127       300    1.12   362   -
net4303  sg13g2_buf_1  94    105       300    1.12   366   -
net4647  sg13g2_buf_1  82    92        300    1.12   271   -
net4623  sg13g2_buf_1  105   116       300    1.11   292   -
=======  ============  ====  ========  =====  =====  ====  ====

4. Slew
-------

The ratio of sign-off's slew to the flow's is taken over the 37 matched nets above 30% of their limit at sign-off. The margin is the share of the limit that the flow's repair must keep free for a net at that ratio to stay within its limit at sign-off.

The distribution of the slew ratio is given below.

==========  ===============  ==========
Percentile  Sign-off / flow  Margin (%)
==========  ===============  ==========
p50         1.046            4
p90         1.154            13
p95         1.205            17
p99         1.248            20
max         1.271            21
==========  ===============  ==========

The nets with the largest ratios are listed below (values in ps, span of the pins at sign-off in um).

=====================  ==============  ====  ========  =====  =====  ====  ====
Net                    Driver          Flow  Sign-off  Limit  Ratio  Span  Note
=====================  ==============  ====  ========  =====  =====  ====  ====
_00372_                sg13g2_nand3_1  809   1029      2507   1.27   242   -
_00471_                sg13g2_xnor2_1  847   1023      2507   1.21   235   -
_00452_                sg13g2_xnor2_1  740   891       2507   1.20   287   -
net4599                sg13g2_buf_1    705   819       2507   1.16   362   -
net4306                sg13g2_buf_1    706   810       2507   1.15   328   -
_00102_                sg13g2_xnor2_1  921   1047      2507   1.14   258   -
u_delay_a.updated[10]  sg13g2_o21ai_1  780   879       2507   1.13   145   -
net4712                sg13g2_buf_1    719   808       2507   1.12   362   -
_00456_                sg13g2_xor2_1   889   997       2507   1.12   291   -
_00453_                sg13g2_xnor2_1  766   854       2507   1.11   288   -
=====================  ==============  ====  ========  =====  =====  ====  ====

The loaded nets split by the share of their global route on Metal4, the level's top routing layer: 15 nets run more than half of it there and 22 do not.

The slew ratio of both groups is given below.

==========  =============  ==========
Percentile  Mostly Metal4  Other nets
==========  =============  ==========
p50         1.035          1.051
p90         1.207          1.126
p95         1.227          1.147
p99         1.262          1.159
max         1.271          1.162
==========  =============  ==========

5. Setup slack
--------------

The difference is the flow's setup slack at the slow corner less sign-off's, over the 745 matched endpoints with a sign-off slack under 1.5 ns. A positive difference is a flow that reads the endpoint as better than sign-off does.

The distribution of the setup difference is given below.

==========  ====================
Percentile  Flow - sign-off (ns)
==========  ====================
p50         -0.091
p90         +0.093
p95         +0.112
p99         +0.134
max         +0.167
==========  ====================

6. Hold slack
-------------

The difference is the flow's hold slack at the fast corner less sign-off's, over the 3919 matched endpoints with a sign-off slack under 1.5 ns. A positive difference is a flow that reads the endpoint as better than sign-off does.

The distribution of the hold difference is given below.

==========  ====================
Percentile  Flow - sign-off (ns)
==========  ====================
p50         +0.019
p90         +0.063
p95         +0.075
p99         +0.107
max         +0.158
==========  ====================
