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
lir_compact,bench_latency_cycles,29
lir_compact,bench_lookup_rate_mlps,990.1
lir_compact,cell_area_um2,4407.99
lir_compact,core_area_um2,53590.6
lir_compact,die_area_um2,55629.9
lir_compact,die_aspect,1.32464
lir_compact,excepted_endpoints,4492
lir_compact,exceptions,22
lir_compact,hold_slack_ns,0.012079
lir_compact,max_delays_ns,6.909
lir_compact,period_ns,0.909
lir_compact,power_mw,81.6349
lir_compact,setup_slack_ns,0.104653
lir_compact,synth_cells,17326
lir_compact,timed_endpoints,32338
lir_compact,wire_length_um,427173
lir_compact_lp,bench_latency_cycles,29
lir_compact_lp,bench_lookup_rate_mlps,990.1
lir_compact_lp,cell_area_um2,4343.7
lir_compact_lp,core_area_um2,53590.6
lir_compact_lp,die_area_um2,55629.9
lir_compact_lp,die_aspect,1.32464
lir_compact_lp,excepted_endpoints,4492
lir_compact_lp,exceptions,22
lir_compact_lp,hold_slack_ns,0.01367
lir_compact_lp,max_delays_ns,6.909
lir_compact_lp,period_ns,0.909
lir_compact_lp,power_mw,34.4583
lir_compact_lp,setup_slack_ns,0.15749
lir_compact_lp,synth_cells,17347
lir_compact_lp,timed_endpoints,32380
lir_compact_lp,wire_length_um,404439
lir_compact_wide,bench_latency_cycles,29
lir_compact_wide,bench_lookup_rate_mlps,990.1
lir_compact_wide,cell_area_um2,4411.82
lir_compact_wide,core_area_um2,53590.6
lir_compact_wide,die_area_um2,55629.9
lir_compact_wide,die_aspect,1.32464
lir_compact_wide,excepted_endpoints,4492
lir_compact_wide,exceptions,22
lir_compact_wide,hold_slack_ns,0.008407
lir_compact_wide,max_delays_ns,6.909
lir_compact_wide,period_ns,0.909
lir_compact_wide,power_mw,29.7178
lir_compact_wide,setup_slack_ns,0.103931
lir_compact_wide,synth_cells,17394
lir_compact_wide,timed_endpoints,32204
lir_compact_wide,wire_length_um,395168
lir_compact_wide_fast,bench_latency_cycles,29
lir_compact_wide_fast,bench_lookup_rate_mlps,1170.35
lir_compact_wide_fast,cell_area_um2,4553.06
lir_compact_wide_fast,core_area_um2,53590.6
lir_compact_wide_fast,die_area_um2,55629.9
lir_compact_wide_fast,die_aspect,1.32464
lir_compact_wide_fast,excepted_endpoints,4492
lir_compact_wide_fast,exceptions,22
lir_compact_wide_fast,hold_slack_ns,0.00435
lir_compact_wide_fast,max_delays_ns,6.769
lir_compact_wide_fast,period_ns,0.769
lir_compact_wide_fast,power_mw,35.2377
lir_compact_wide_fast,setup_slack_ns,0.107855
lir_compact_wide_fast,synth_cells,17356
lir_compact_wide_fast,timed_endpoints,32204
lir_compact_wide_fast,wire_length_um,403408
lir_eco,bench_latency_cycles,29
lir_eco,bench_lookup_rate_mlps,990.1
lir_eco,cell_area_um2,4350.92
lir_eco,core_area_um2,61726.8
lir_eco,die_area_um2,63914.3
lir_eco,excepted_endpoints,4492
lir_eco,exceptions,22
lir_eco,hold_slack_ns,0.003829
lir_eco,max_delays_ns,6.909
lir_eco,period_ns,0.909
lir_eco,power_mw,80.2632
lir_eco,setup_slack_ns,0.126541
lir_eco,synth_cells,17356
lir_eco,timed_endpoints,32150
lir_eco,wire_length_um,390856
lir_eco_sweep,bench_latency_cycles,29
lir_eco_sweep,bench_lookup_rate_mlps,990.1
lir_eco_sweep,cell_area_um2,4354.1
lir_eco_sweep,core_area_um2,61726.8
lir_eco_sweep,die_area_um2,63914.3
lir_eco_sweep,excepted_endpoints,4492
lir_eco_sweep,exceptions,22
lir_eco_sweep,hold_slack_ns,0.00435
lir_eco_sweep,max_delays_ns,6.909
lir_eco_sweep,period_ns,0.909
lir_eco_sweep,power_mw,80.2669
lir_eco_sweep,setup_slack_ns,0.12654
lir_eco_sweep,synth_cells,17326
lir_eco_sweep,timed_endpoints,32154
lir_eco_sweep,wire_length_um,391468
lir_fast,bench_latency_cycles,29
lir_fast,bench_lookup_rate_mlps,1170.35
lir_fast,cell_area_um2,4520.72
lir_fast,core_area_um2,61726.8
lir_fast,die_area_um2,63914.3
lir_fast,excepted_endpoints,4492
lir_fast,exceptions,22
lir_fast,hold_slack_ns,0.011638
lir_fast,max_delays_ns,7.678
lir_fast,period_ns,0.769
lir_fast,power_mw,94.8551
lir_fast,setup_slack_ns,0.077594
lir_fast,synth_cells,17287
lir_fast,timed_endpoints,32334
lir_fast,wire_length_um,426175
lir_fast_eco,bench_latency_cycles,29
lir_fast_eco,bench_lookup_rate_mlps,1170.35
lir_fast_eco,cell_area_um2,4520.72
lir_fast_eco,core_area_um2,61726.8
lir_fast_eco,die_area_um2,63914.3
lir_fast_eco,excepted_endpoints,4498
lir_fast_eco,exceptions,22
lir_fast_eco,hold_slack_ns,0.011688
lir_fast_eco,max_delays_ns,7.678
lir_fast_eco,period_ns,0.769
lir_fast_eco,power_mw,94.8596
lir_fast_eco,setup_slack_ns,0.078444
lir_fast_eco,synth_cells,17324
lir_fast_eco,timed_endpoints,32342
lir_fast_eco,wire_length_um,427634
