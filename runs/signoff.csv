name,figure,value
bmm,bench_latency_cycles,7
bmm,bench_stream_end_ns,3381
bmm,bench_stream_start_ns,1372
bmm,bench_throughput_gbps,512
bmm,cell_area_um2,2646.69
bmm,core_area_um2,87575.6
bmm,die_area_um2,87771.9
bmm,excepted_endpoints,452
bmm,exceptions,18
bmm,hold_slack_ns,0.005451
bmm,max_delays_ns,9.1219
bmm,period_ns,1
bmm,power_mw,81.6643
bmm,setup_slack_ns,0.011354
bmm,synth_cells,8827
bmm,timed_endpoints,22060
bmm,wire_length_um,378544
bmm_tile,bench_latency_cycles,7
bmm_tile,bench_stream_end_ns,3381
bmm_tile,bench_stream_start_ns,1372
bmm_tile,bench_throughput_gbps,512
bmm_tile,cell_area_um2,4121.31
bmm_tile,core_area_um2,6781.52
bmm_tile,die_area_um2,6960.56
bmm_tile,excepted_endpoints,0
bmm_tile,exceptions,2
bmm_tile,hold_slack_ns,0.007203
bmm_tile,period_ns,1
bmm_tile,power_mw,4.52658
bmm_tile,setup_slack_ns,0.090663
bmm_tile,synth_cells,21188
bmm_tile,timed_endpoints,17472
bmm_tile,wire_length_um,144381
