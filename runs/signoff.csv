name,figure,value
oit_tile,bench_append_stall_cycles,0
oit_tile,bench_resolve_cycles,287
oit_tile,bench_resolve_end_ns,760
oit_tile,bench_resolve_start_ns,509
oit_tile,cell_area_um2,3403.28
oit_tile,core_area_um2,4867.15
oit_tile,die_area_um2,5142.42
oit_tile,excepted_endpoints,0
oit_tile,exceptions,1
oit_tile,hold_slack_ns,0.010829
oit_tile,period_ns,0.87
oit_tile,power_mw,6.2774
oit_tile,setup_slack_ns,0.012696
oit_tile,synth_cells,23325
oit_tile,timed_endpoints,15048
oit_tile,wire_length_um,114545
oit_top,bench_append_stall_cycles,0
oit_top,bench_resolve_cycles,287
oit_top,bench_resolve_end_ns,760
oit_top,bench_resolve_start_ns,509
oit_top,cell_area_um2,3414.62
oit_top,core_area_um2,72895.3
oit_top,die_area_um2,74144.8
oit_top,excepted_endpoints,5090
oit_top,exceptions,21
oit_top,hold_slack_ns,0.008151
oit_top,max_delays_ns,4.87
oit_top,multicycles,3
oit_top,period_ns,0.87
oit_top,power_mw,167.934
oit_top,setup_slack_ns,0.012198
oit_top,synth_cells,21296
oit_top,timed_endpoints,28046
oit_top,wire_length_um,307315
oit_top_eco,bench_append_stall_cycles,0
oit_top_eco,bench_resolve_cycles,287
oit_top_eco,bench_resolve_end_ns,820
oit_top_eco,bench_resolve_start_ns,549
oit_top_eco,cell_area_um2,3295.15
oit_top_eco,core_area_um2,72895.3
oit_top_eco,die_area_um2,74144.8
oit_top_eco,excepted_endpoints,1440
oit_top_eco,exceptions,18
oit_top_eco,hold_slack_ns,0.002102
oit_top_eco,max_delays_ns,4.943
oit_top_eco,period_ns,0.943
oit_top_eco,power_mw,195.02
oit_top_eco,setup_slack_ns,0.004971
oit_top_eco,synth_cells,21410
oit_top_eco,timed_endpoints,24763
oit_top_eco,wire_length_um,309743
