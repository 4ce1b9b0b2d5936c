name,figure,value
store_slice,bench_latency_cycles,4
store_slice,cell_area_um2,3633.07
store_slice,core_area_um2,12461.5
store_slice,die_area_um2,12707.3
store_slice,excepted_endpoints,0
store_slice,exceptions,6
store_slice,hold_slack_ns,0.00495
store_slice,period_ns,0.938
store_slice,power_mw,74.2036
store_slice,setup_slack_ns,0.00766
store_slice,synth_cells,24488
store_slice,timed_endpoints,28724
store_slice,wire_length_um,257801
