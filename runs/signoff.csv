name,figure,value
knoll_stx,bench_column_cycles,516
knoll_stx,bench_latency_cycles,3196
knoll_stx,cell_area_um2,1.11176e+06
knoll_stx,core_area_um2,4.11238e+06
knoll_stx,die_area_um2,4.38559e+06
knoll_stx,excepted_endpoints,25536
knoll_stx,exceptions,16
knoll_stx,hold_slack_ns,0.05064
knoll_stx,max_delays_ns,8.33
knoll_stx,period_ns,8.33
knoll_stx,power_mw,58.7067
knoll_stx,setup_slack_ns,0.590191
knoll_stx,synth_cells,49826
knoll_stx,timed_endpoints,55818
knoll_stx,wire_length_um,4.74495e+06
