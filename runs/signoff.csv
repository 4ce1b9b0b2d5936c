name,figure,value
register_store,bench_cycles,3440
register_store,bench_ipc,0.893
register_store,bench_ipc_independent,0.9958
register_store,bench_mix_start_ns,1538.8
register_store,cell_area_um2,8823.6
register_store,core_area_um2,83791.6
register_store,die_area_um2,84419.1
register_store,excepted_endpoints,166
register_store,exceptions,15
register_store,hold_slack_ns,0.008025
register_store,max_delays_ns,0.938
register_store,period_ns,0.938
register_store,power_mw,336.908
register_store,setup_slack_ns,0.004382
register_store,synth_cells,47102
register_store,timed_endpoints,74005
register_store,wire_length_um,691761
store_slice,bench_latency_cycles,4
store_slice,cell_area_um2,3633.07
store_slice,core_area_um2,12461.5
store_slice,die_area_um2,12707.3
store_slice,excepted_endpoints,0
store_slice,exceptions,6
store_slice,hold_slack_ns,0.005899
store_slice,period_ns,0.938
store_slice,power_mw,74.2022
store_slice,setup_slack_ns,0.016525
store_slice,synth_cells,24488
store_slice,timed_endpoints,28724
store_slice,wire_length_um,257926
