name,figure,value
ibcref,bench_fetch_interval_compressible,3
ibcref,bench_fetch_interval_incompressible,7
ibcref,bench_fetch_latency,15
ibcref,cell_area_um2,12112.1
ibcref,core_area_um2,42832.7
ibcref,die_area_um2,44664.9
ibcref,excepted_endpoints,704
ibcref,exceptions,16
ibcref,hold_slack_ns,0.007682
ibcref,max_delays_ns,1
ibcref,period_ns,1
ibcref,power_mw,92.8487
ibcref,setup_slack_ns,0.004623
ibcref,synth_cells,69410
ibcref,timed_endpoints,62942
ibcref,wire_length_um,911226
