name,figure,value
register_store,bench_cycles,3437
register_store,bench_drain_rate_full4,1
register_store,bench_drain_rate_idle,1
register_store,bench_drain_rate_partial4,0.875
register_store,bench_drain_rate_partial8,0.875
register_store,bench_ipc,0.8938
register_store,bench_ipc_independent,0.9958
register_store,bench_mix_start_ns,1538.8
register_store,cell_area_um2,9117.01
register_store,core_area_um2,83791.6
register_store,die_area_um2,84419.1
register_store,excepted_endpoints,174
register_store,exceptions,15
register_store,hold_slack_ns,0.009054
register_store,max_delays_ns,0.938
register_store,period_ns,0.938
register_store,power_mw,339.731
register_store,setup_slack_ns,0.003757
register_store,synth_cells,49196
register_store,timed_endpoints,77221
register_store,wire_length_um,682325
store_slice,bench_latency_cycles,4
store_slice,cell_area_um2,3633.07
store_slice,core_area_um2,12461.5
store_slice,die_area_um2,12707.3
store_slice,excepted_endpoints,0
store_slice,exceptions,6
store_slice,hold_slack_ns,0.005899
store_slice,period_ns,0.938
store_slice,power_mw,74.7231
store_slice,setup_slack_ns,0.016525
store_slice,synth_cells,24488
store_slice,timed_endpoints,28724
store_slice,wire_length_um,257926
