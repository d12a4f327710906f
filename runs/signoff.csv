name,figure,value
scatter_engine,bench_first_header_cycles,15
scatter_engine,bench_headers_per_cycle,2
scatter_engine,cell_area_um2,7849.27
scatter_engine,core_area_um2,24111.6
scatter_engine,die_area_um2,25477.7
scatter_engine,excepted_endpoints,692
scatter_engine,exceptions,18
scatter_engine,hold_slack_ns,-0.015861
scatter_engine,max_delays_ns,3.1628
scatter_engine,period_ns,1.1628
scatter_engine,power_mw,73.6507
scatter_engine,setup_slack_ns,-0.010181
scatter_engine,synth_cells,43593
scatter_engine,timed_endpoints,37528
scatter_engine,wire_length_um,368412
