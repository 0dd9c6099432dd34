name,figure,value
ibcref,bench_fetch_interval_compressible,3
ibcref,bench_fetch_interval_incompressible,7
ibcref,bench_fetch_latency,15
ibcref,hold_slack_ns,-0.107719
ibcref,period_ns,1
ibcref,setup_slack_ns,-0.010691
ibcref,synth_cells,69250
