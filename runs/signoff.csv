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
