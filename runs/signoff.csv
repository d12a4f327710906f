name,figure,value
scatter_engine,bench_first_header_cycles,14
scatter_engine,bench_headers_per_cycle,2
scatter_engine,cell_area_um2,9072.23
scatter_engine,core_area_um2,27417.4
scatter_engine,die_area_um2,28872.6
scatter_engine,excepted_endpoints,708
scatter_engine,exceptions,18
scatter_engine,hold_slack_ns,0.004088
scatter_engine,max_delays_ns,3.1628
scatter_engine,period_ns,1.1628
scatter_engine,power_mw,74.6078
scatter_engine,setup_slack_ns,0.002995
scatter_engine,synth_cells,54882
scatter_engine,timed_endpoints,51658
scatter_engine,wire_length_um,455008
