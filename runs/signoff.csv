name,figure,value
lir,bench_latency_cycles,29
lir,bench_lookup_rate_mlps,990.1
lir,cell_area_um2,4323.07
lir,core_area_um2,61726.8
lir,die_area_um2,63914.3
lir,excepted_endpoints,4368
lir,exceptions,22
lir,hold_slack_ns,0.003829
lir,max_delays_ns,6.909
lir,period_ns,0.909
lir,power_mw,80.2617
lir,setup_slack_ns,0.126541
lir,synth_cells,17225
lir,timed_endpoints,31906
lir,wire_length_um,388302
lir_compact,bench_latency_cycles,29
lir_compact,bench_lookup_rate_mlps,990.1
lir_compact,cell_area_um2,4410.28
lir_compact,core_area_um2,53590.6
lir_compact,die_area_um2,55629.9
lir_compact,die_aspect,1.32464
lir_compact,excepted_endpoints,4496
lir_compact,exceptions,22
lir_compact,hold_slack_ns,0.012079
lir_compact,max_delays_ns,6.909
lir_compact,period_ns,0.909
lir_compact,power_mw,81.6396
lir_compact,setup_slack_ns,0.104653
lir_compact,synth_cells,17326
lir_compact,timed_endpoints,32350
lir_compact,wire_length_um,427340
lir_compact_lp,bench_latency_cycles,29
lir_compact_lp,bench_lookup_rate_mlps,990.1
lir_compact_lp,cell_area_um2,4367.96
lir_compact_lp,core_area_um2,53590.6
lir_compact_lp,die_area_um2,55629.9
lir_compact_lp,die_aspect,1.32464
lir_compact_lp,excepted_endpoints,4496
lir_compact_lp,exceptions,22
lir_compact_lp,hold_slack_ns,0.013411
lir_compact_lp,max_delays_ns,6.909
lir_compact_lp,period_ns,0.909
lir_compact_lp,power_mw,34.6685
lir_compact_lp,setup_slack_ns,0.119399
lir_compact_lp,synth_cells,17328
lir_compact_lp,timed_endpoints,32392
lir_compact_lp,wire_length_um,413674
lir_compact_wide,bench_latency_cycles,29
lir_compact_wide,bench_lookup_rate_mlps,990.1
lir_compact_wide,cell_area_um2,4341.94
lir_compact_wide,core_area_um2,53590.6
lir_compact_wide,die_area_um2,55629.9
lir_compact_wide,die_aspect,1.32464
lir_compact_wide,excepted_endpoints,4496
lir_compact_wide,exceptions,22
lir_compact_wide,hold_slack_ns,0.006203
lir_compact_wide,max_delays_ns,6.909
lir_compact_wide,period_ns,0.909
lir_compact_wide,power_mw,29.5419
lir_compact_wide,setup_slack_ns,0.166491
lir_compact_wide,synth_cells,17316
lir_compact_wide,timed_endpoints,32216
lir_compact_wide,wire_length_um,390144
lir_compact_wide_fast,bench_latency_cycles,29
lir_compact_wide_fast,bench_lookup_rate_mlps,1170.35
lir_compact_wide_fast,cell_area_um2,4555.11
lir_compact_wide_fast,core_area_um2,53590.6
lir_compact_wide_fast,die_area_um2,55629.9
lir_compact_wide_fast,die_aspect,1.32464
lir_compact_wide_fast,excepted_endpoints,4496
lir_compact_wide_fast,exceptions,22
lir_compact_wide_fast,hold_slack_ns,0.00435
lir_compact_wide_fast,max_delays_ns,6.769
lir_compact_wide_fast,period_ns,0.769
lir_compact_wide_fast,power_mw,35.2432
lir_compact_wide_fast,setup_slack_ns,0.106716
lir_compact_wide_fast,synth_cells,17376
lir_compact_wide_fast,timed_endpoints,32216
lir_compact_wide_fast,wire_length_um,403616
lir_eco,bench_latency_cycles,29
lir_eco,bench_lookup_rate_mlps,990.1
lir_eco,cell_area_um2,4353.11
lir_eco,core_area_um2,61726.8
lir_eco,die_area_um2,63914.3
lir_eco,excepted_endpoints,4496
lir_eco,exceptions,22
lir_eco,hold_slack_ns,0.003829
lir_eco,max_delays_ns,6.909
lir_eco,period_ns,0.909
lir_eco,power_mw,80.2672
lir_eco,setup_slack_ns,0.126541
lir_eco,synth_cells,17311
lir_eco,timed_endpoints,32162
lir_eco,wire_length_um,391046
lir_eco_sweep,bench_latency_cycles,29
lir_eco_sweep,bench_lookup_rate_mlps,990.1
lir_eco_sweep,cell_area_um2,4356.33
lir_eco_sweep,core_area_um2,61726.8
lir_eco_sweep,die_area_um2,63914.3
lir_eco_sweep,excepted_endpoints,4496
lir_eco_sweep,exceptions,22
lir_eco_sweep,hold_slack_ns,0.00435
lir_eco_sweep,max_delays_ns,6.909
lir_eco_sweep,period_ns,0.909
lir_eco_sweep,power_mw,80.271
lir_eco_sweep,setup_slack_ns,0.12654
lir_eco_sweep,synth_cells,17326
lir_eco_sweep,timed_endpoints,32166
lir_eco_sweep,wire_length_um,391640
lir_fast,bench_latency_cycles,29
lir_fast,bench_lookup_rate_mlps,1170.35
lir_fast,cell_area_um2,4605.95
lir_fast,core_area_um2,61726.8
lir_fast,die_area_um2,63914.3
lir_fast,excepted_endpoints,4496
lir_fast,exceptions,22
lir_fast,hold_slack_ns,0.013892
lir_fast,max_delays_ns,7.678
lir_fast,period_ns,0.769
lir_fast,power_mw,94.857
lir_fast,setup_slack_ns,0.099942
lir_fast,synth_cells,17360
lir_fast,timed_endpoints,32346
lir_fast,wire_length_um,412163
lir_fast_eco,bench_latency_cycles,29
lir_fast_eco,bench_lookup_rate_mlps,1170.35
lir_fast_eco,cell_area_um2,4663.09
lir_fast_eco,core_area_um2,61726.8
lir_fast_eco,die_area_um2,63914.3
lir_fast_eco,excepted_endpoints,4496
lir_fast_eco,exceptions,22
lir_fast_eco,hold_slack_ns,0.012422
lir_fast_eco,max_delays_ns,7.678
lir_fast_eco,period_ns,0.769
lir_fast_eco,power_mw,95.2583
lir_fast_eco,setup_slack_ns,0.077459
lir_fast_eco,synth_cells,17308
lir_fast_eco,timed_endpoints,32350
lir_fast_eco,wire_length_um,414560
