name,figure,value
bma,bench_cycles_per_pair,854
bma,bench_steady_from_ns,2089.5
bma,bench_steady_to_ns,8518.4
bma,cell_area_um2,3468.83
bma,core_area_um2,118564
bma,die_area_um2,119357
bma,excepted_endpoints,1347
bma,exceptions,11
bma,hold_slack_ns,0.007772
bma,max_delays_ns,15.941
bma,period_ns,0.941
bma,power_mw,87.82
bma,setup_slack_ns,0.019593
bma,synth_cells,19319
bma,timed_endpoints,21305
bma,wire_length_um,154855
bma_tile,bench_cycles_per_pair,854
bma_tile,bench_steady_from_ns,2089.5
bma_tile,bench_steady_to_ns,8518.4
bma_tile,cell_area_um2,3283.08
bma_tile,core_area_um2,5208.63
bma_tile,die_area_um2,5502.27
bma_tile,excepted_endpoints,0
bma_tile,exceptions,4
bma_tile,hold_slack_ns,0.013265
bma_tile,period_ns,0.941
bma_tile,power_mw,2.00983
bma_tile,setup_slack_ns,0.027333
bma_tile,synth_cells,17716
bma_tile,timed_endpoints,17140
bma_tile,wire_length_um,90107.8
