name,figure,value
trace_router,bench_cycles,17852
trace_router,bench_engines,2
trace_router,bench_peak_end_ns,8507
trace_router,bench_peak_start_ns,389
trace_router,bench_route_cycles,8588
trace_router,bench_swap_cycles,8596
trace_router,bench_table_cycles,14336
trace_router,bench_table_steps,14336
trace_router,bench_tile_peak_end_ns,2605
trace_router,bench_tile_peak_start_ns,644
trace_router,bench_trace_latency_cycles,6
trace_router,bench_trace_latency_spread,0
trace_router,cell_area_um2,7026.99
trace_router,core_area_um2,74467.6
trace_router,die_area_um2,76082.9
trace_router,excepted_endpoints,520
trace_router,exceptions,14
trace_router,hold_slack_ns,0.003696
trace_router,max_delays_ns,0.943
trace_router,period_ns,0.943
trace_router,power_mw,123.21
trace_router,setup_slack_ns,0.031897
trace_router,swap_engine_cycles,17192
trace_router,synth_cells,31277
trace_router,table_cycles_per_step,1
trace_router,timed_endpoints,73623
trace_router,wire_length_um,422163
trace_router_1200,bench_cycles,17872
trace_router_1200,bench_engines,2
trace_router_1200,bench_peak_end_ns,7530
trace_router_1200,bench_peak_start_ns,360
trace_router_1200,bench_route_cycles,8588
trace_router_1200,bench_swap_cycles,8596
trace_router_1200,bench_table_cycles,14336
trace_router_1200,bench_table_steps,14336
trace_router_1200,bench_tile_peak_end_ns,2317
trace_router_1200,bench_tile_peak_start_ns,586
trace_router_1200,bench_trace_latency_cycles,6
trace_router_1200,bench_trace_latency_spread,0
trace_router_1200,cell_area_um2,7229.78
trace_router_1200,core_area_um2,74467.6
trace_router_1200,die_area_um2,76082.9
trace_router_1200,excepted_endpoints,528
trace_router_1200,exceptions,14
trace_router_1200,hold_slack_ns,0.011023
trace_router_1200,max_delays_ns,0.833
trace_router_1200,period_ns,0.833
trace_router_1200,power_mw,141.786
trace_router_1200,setup_slack_ns,0.000807
trace_router_1200,swap_engine_cycles,17192
trace_router_1200,synth_cells,31001
trace_router_1200,table_cycles_per_step,1
trace_router_1200,timed_endpoints,73636
trace_router_1200,wire_length_um,435659
trace_router_eco,bench_cycles,17852
trace_router_eco,bench_engines,2
trace_router_eco,bench_peak_end_ns,8507
trace_router_eco,bench_peak_start_ns,389
trace_router_eco,bench_route_cycles,8588
trace_router_eco,bench_swap_cycles,8596
trace_router_eco,bench_table_cycles,14336
trace_router_eco,bench_table_steps,14336
trace_router_eco,bench_tile_peak_end_ns,2605
trace_router_eco,bench_tile_peak_start_ns,644
trace_router_eco,bench_trace_latency_cycles,6
trace_router_eco,bench_trace_latency_spread,0
trace_router_eco,cell_area_um2,7121.19
trace_router_eco,core_area_um2,74467.6
trace_router_eco,die_area_um2,76082.9
trace_router_eco,excepted_endpoints,528
trace_router_eco,exceptions,14
trace_router_eco,hold_slack_ns,0.010599
trace_router_eco,max_delays_ns,0.943
trace_router_eco,period_ns,0.943
trace_router_eco,power_mw,123.509
trace_router_eco,setup_slack_ns,0.035232
trace_router_eco,swap_engine_cycles,17192
trace_router_eco,synth_cells,31459
trace_router_eco,table_cycles_per_step,1
trace_router_eco,timed_endpoints,73636
trace_router_eco,wire_length_um,422210
trace_tile,bench_cycles,17852
trace_tile,bench_engines,2
trace_tile,bench_peak_end_ns,8507
trace_tile,bench_peak_start_ns,389
trace_tile,bench_route_cycles,8588
trace_tile,bench_swap_cycles,8596
trace_tile,bench_table_cycles,14336
trace_tile,bench_table_steps,14336
trace_tile,bench_tile_peak_end_ns,2605
trace_tile,bench_tile_peak_start_ns,644
trace_tile,bench_trace_latency_cycles,6
trace_tile,bench_trace_latency_spread,0
trace_tile,cell_area_um2,1962
trace_tile,core_area_um2,3905.91
trace_tile,die_area_um2,4225.5
trace_tile,excepted_endpoints,0
trace_tile,exceptions,3
trace_tile,hold_slack_ns,0.012556
trace_tile,period_ns,0.943
trace_tile,power_mw,5.51036
trace_tile,setup_slack_ns,0.046787
trace_tile,synth_cells,8240
trace_tile,timed_endpoints,15657
trace_tile,wire_length_um,52329.4
trace_tile_1200,bench_cycles,17872
trace_tile_1200,bench_engines,2
trace_tile_1200,bench_peak_end_ns,7530
trace_tile_1200,bench_peak_start_ns,360
trace_tile_1200,bench_route_cycles,8588
trace_tile_1200,bench_swap_cycles,8596
trace_tile_1200,bench_table_cycles,14336
trace_tile_1200,bench_table_steps,14336
trace_tile_1200,bench_tile_peak_end_ns,2317
trace_tile_1200,bench_tile_peak_start_ns,586
trace_tile_1200,bench_trace_latency_cycles,6
trace_tile_1200,bench_trace_latency_spread,0
trace_tile_1200,cell_area_um2,1961.83
trace_tile_1200,core_area_um2,3905.91
trace_tile_1200,die_area_um2,4225.5
trace_tile_1200,excepted_endpoints,0
trace_tile_1200,exceptions,3
trace_tile_1200,hold_slack_ns,0.013411
trace_tile_1200,period_ns,0.833
trace_tile_1200,power_mw,6.22744
trace_tile_1200,setup_slack_ns,0.018133
trace_tile_1200,synth_cells,8124
trace_tile_1200,timed_endpoints,15657
trace_tile_1200,wire_length_um,52380
