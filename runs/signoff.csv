name,figure,value
bcc,bench_idle_end_ns,15183.1
bcc,bench_idle_start_ns,12655.1
bcc,bench_layer_msps,491.743
bcc,bench_load_end_ns,12040.5
bcc,bench_load_start_ns,4767.06
bcc,bench_search_cycles,1333
bcc,bench_strobe_latency_cycles,5
bcc,cell_area_um2,10598.3
bcc,core_area_um2,39366
bcc,die_area_um2,40268.8
bcc,excepted_endpoints,702
bcc,exceptions,8
bcc,hold_slack_ns,0.003226
bcc,max_delays_ns,0.941
bcc,period_ns,0.941176
bcc,power_mw,88.7141
bcc,setup_slack_ns,0.003476
bcc,strobe_latency_spread_cycles,0
bcc,synth_cells,60020
bcc,timed_endpoints,47405
bcc,wire_length_um,564613
bcc_1_0,bench_idle_end_ns,15183.1
bcc_1_0,bench_idle_start_ns,12655.1
bcc_1_0,bench_layer_msps,491.743
bcc_1_0,bench_load_end_ns,12040.5
bcc_1_0,bench_load_start_ns,4767.06
bcc_1_0,bench_search_cycles,1333
bcc_1_0,bench_strobe_latency_cycles,5
bcc_1_0,cell_area_um2,10466.6
bcc_1_0,core_area_um2,39366
bcc_1_0,die_area_um2,40268.8
bcc_1_0,excepted_endpoints,702
bcc_1_0,exceptions,8
bcc_1_0,hold_slack_ns,0.003909
bcc_1_0,max_delays_ns,0.941
bcc_1_0,period_ns,0.941176
bcc_1_0,power_mw,88.6665
bcc_1_0,setup_slack_ns,0.003646
bcc_1_0,strobe_latency_spread_cycles,0
bcc_1_0,synth_cells,59601
bcc_1_0,timed_endpoints,47317
bcc_1_0,wire_length_um,547644
bcc_ar,bench_idle_end_ns,15183.1
bcc_ar,bench_idle_start_ns,12655.1
bcc_ar,bench_layer_msps,491.743
bcc_ar,bench_load_end_ns,12040.5
bcc_ar,bench_load_start_ns,4767.06
bcc_ar,bench_search_cycles,1333
bcc_ar,bench_strobe_latency_cycles,5
bcc_ar,cell_area_um2,10340.8
bcc_ar,core_area_um2,33365.3
bcc_ar,die_area_um2,34194.3
bcc_ar,excepted_endpoints,838
bcc_ar,exceptions,8
bcc_ar,hold_slack_ns,0.002069
bcc_ar,max_delays_ns,0.941
bcc_ar,period_ns,0.941176
bcc_ar,power_mw,50.6283
bcc_ar,setup_slack_ns,0.005187
bcc_ar,strobe_latency_spread_cycles,0
bcc_ar,synth_cells,58525
bcc_ar,timed_endpoints,47281
bcc_ar,wire_length_um,554413
bcc_hs,bench_idle_end_ns,14516.6
bcc_hs,bench_idle_start_ns,12330.7
bcc_hs,bench_layer_msps,491.736
bcc_hs,bench_load_end_ns,11728.5
bcc_hs,bench_load_start_ns,4453.12
bcc_hs,bench_search_cycles,1333
bcc_hs,bench_strobe_latency_cycles,5
bcc_hs,cell_area_um2,10333.4
bcc_hs,core_area_um2,39366
bcc_hs,die_area_um2,40268.8
bcc_hs,excepted_endpoints,838
bcc_hs,exceptions,8
bcc_hs,hold_slack_ns,0.006708
bcc_hs,max_delays_ns,0.813
bcc_hs,period_ns,0.813802
bcc_hs,power_mw,51.5982
bcc_hs,setup_slack_ns,0.00886
bcc_hs,strobe_latency_spread_cycles,0
bcc_hs,synth_cells,58852
bcc_hs,timed_endpoints,47353
bcc_hs,wire_length_um,538348
bcc_lp,bench_idle_end_ns,15183.1
bcc_lp,bench_idle_start_ns,12655.1
bcc_lp,bench_layer_msps,491.743
bcc_lp,bench_load_end_ns,12040.5
bcc_lp,bench_load_start_ns,4767.06
bcc_lp,bench_search_cycles,1333
bcc_lp,bench_strobe_latency_cycles,5
bcc_lp,cell_area_um2,10318
bcc_lp,core_area_um2,39366
bcc_lp,die_area_um2,40268.8
bcc_lp,excepted_endpoints,838
bcc_lp,exceptions,8
bcc_lp,hold_slack_ns,0.003105
bcc_lp,max_delays_ns,0.941
bcc_lp,period_ns,0.941176
bcc_lp,power_mw,50.4547
bcc_lp,setup_slack_ns,0.008711
bcc_lp,strobe_latency_spread_cycles,0
bcc_lp,synth_cells,58135
bcc_lp,timed_endpoints,47281
bcc_lp,wire_length_um,548209
bcc_wm,bench_idle_end_ns,15233.9
bcc_wm,bench_idle_start_ns,12705.9
bcc_wm,bench_layer_msps,491.743
bcc_wm,bench_load_end_ns,12091.3
bcc_wm,bench_load_start_ns,4817.88
bcc_wm,bench_search_cycles,1333
bcc_wm,bench_strobe_latency_cycles,5
bcc_wm,cell_area_um2,10113.4
bcc_wm,core_area_um2,33365.3
bcc_wm,die_area_um2,34194.3
bcc_wm,excepted_endpoints,838
bcc_wm,exceptions,8
bcc_wm,hold_slack_ns,0.001677
bcc_wm,max_delays_ns,0.941
bcc_wm,period_ns,0.941176
bcc_wm,power_mw,32.229
bcc_wm,setup_slack_ns,0.004305
bcc_wm,strobe_latency_spread_cycles,0
bcc_wm,synth_cells,57289
bcc_wm,timed_endpoints,47227
bcc_wm,wire_length_um,509321
