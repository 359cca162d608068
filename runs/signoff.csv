name,figure,value
bf_tile,bench_cycles,21637
bf_tile,bench_cycles_per_sum,2
bf_tile,cell_area_um2,224625
bf_tile,core_area_um2,344591
bf_tile,die_area_um2,354777
bf_tile,excepted_endpoints,0
bf_tile,exceptions,4
bf_tile,hold_slack_ns,0.04806
bf_tile,period_ns,7.1428
bf_tile,power_mw,8.61596
bf_tile,setup_slack_ns,0.037543
bf_tile,synth_cells,10672
bf_tile,timed_endpoints,7924
bf_tile,wire_length_um,535327
bf_top,bench_cycles,21637
bf_top,bench_cycles_per_sum,2
bf_top,cell_area_um2,196859
bf_top,core_area_um2,3.0875e+06
bf_top,die_area_um2,3.125e+06
bf_top,excepted_endpoints,12
bf_top,exceptions,8
bf_top,hold_slack_ns,0.013498
bf_top,max_delays_ns,21.4284
bf_top,period_ns,7.1428
bf_top,power_mw,66.3088
bf_top,setup_slack_ns,0.399846
bf_top,synth_cells,3941
bf_top,timed_endpoints,10168
bf_top,wire_length_um,1.07013e+06
