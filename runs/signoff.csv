name,figure,value
bma,bench_cycles_per_pair,854
bma,bench_steady_from_ns,1866.3
bma,bench_steady_to_ns,7557.4
bma,cell_area_um2,3701.72
bma,core_area_um2,118564
bma,die_area_um2,119357
bma,excepted_endpoints,1669
bma,exceptions,11
bma,hold_slack_ns,0.012122
bma,max_delays_ns,15.833
bma,period_ns,0.833
bma,power_mw,78.3926
bma,setup_slack_ns,0.065274
bma,synth_cells,20573
bma,timed_endpoints,22621
bma,wire_length_um,158336
bma_tile,bench_cycles_per_pair,854
bma_tile,bench_steady_from_ns,1866.3
bma_tile,bench_steady_to_ns,7557.4
bma_tile,cell_area_um2,3296.6
bma_tile,core_area_um2,5208.63
bma_tile,die_area_um2,5502.27
bma_tile,excepted_endpoints,0
bma_tile,exceptions,4
bma_tile,hold_slack_ns,0.012604
bma_tile,period_ns,0.833
bma_tile,power_mw,2.35134
bma_tile,setup_slack_ns,0.021698
bma_tile,synth_cells,17873
bma_tile,timed_endpoints,17140
bma_tile,wire_length_um,91252.8
