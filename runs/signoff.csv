name,figure,value
lir,bench_latency_cycles,29
lir,bench_lookup_rate_mlps,990.1
lir,cell_area_um2,4379.28
lir,core_area_um2,61726.8
lir,die_area_um2,63914.3
lir,excepted_endpoints,4364
lir,exceptions,22
lir,hold_slack_ns,0.003829
lir,max_delays_ns,6.909
lir,period_ns,0.909
lir,power_mw,80.583
lir,setup_slack_ns,0.126541
lir,synth_cells,17200
lir,timed_endpoints,31894
lir,wire_length_um,380848
