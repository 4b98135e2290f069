name,figure,value
gldpc_tile,bench_cycles_per_codeword,652
gldpc_tile,cell_area_um2,4736.28
gldpc_tile,core_area_um2,7096.38
gldpc_tile,die_area_um2,7505.9
gldpc_tile,excepted_endpoints,0
gldpc_tile,exceptions,5
gldpc_tile,hold_slack_ns,0.005894
gldpc_tile,period_ns,0.941
gldpc_tile,power_mw,13.9583
gldpc_tile,setup_slack_ns,0.002897
gldpc_tile,synth_cells,32898
gldpc_tile,timed_endpoints,18930
gldpc_tile,wire_length_um,313388
gldpc_top,bench_cycles_per_codeword,652
gldpc_top,cell_area_um2,7642.17
gldpc_top,core_area_um2,186697
gldpc_top,die_area_um2,187156
gldpc_top,excepted_endpoints,119
gldpc_top,exceptions,18
gldpc_top,hold_slack_ns,-0.00927
gldpc_top,max_delays_ns,15.382
gldpc_top,period_ns,0.941
gldpc_top,power_mw,246.793
gldpc_top,setup_slack_ns,0.036232
gldpc_top,synth_cells,32840
gldpc_top,timed_endpoints,48509
gldpc_top,wire_length_um,2.24336e+06
