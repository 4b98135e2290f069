name,figure,value
gldpc_tile,bench_cycles_per_codeword,652
gldpc_tile,cell_area_um2,4719.33
gldpc_tile,core_area_um2,7096.38
gldpc_tile,die_area_um2,7505.9
gldpc_tile,excepted_endpoints,0
gldpc_tile,exceptions,4
gldpc_tile,hold_slack_ns,0.005614
gldpc_tile,period_ns,0.941
gldpc_tile,power_mw,13.9148
gldpc_tile,setup_slack_ns,0.003853
gldpc_tile,synth_cells,32898
gldpc_tile,timed_endpoints,18930
gldpc_tile,wire_length_um,312853
