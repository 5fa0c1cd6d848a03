name,figure,value
lir,bench_latency_cycles,29
lir,bench_lookup_rate_mlps,990.1
lir,cell_area_um2,4323.07
lir,core_area_um2,61726.8
lir,die_area_um2,63914.3
lir,excepted_endpoints,4366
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
lir_compact,cell_area_um2,4410.22
lir_compact,core_area_um2,53590.6
lir_compact,die_area_um2,55629.9
lir_compact,die_aspect,1.32464
lir_compact,excepted_endpoints,4494
lir_compact,exceptions,22
lir_compact,hold_slack_ns,0.01208
lir_compact,max_delays_ns,6.909
lir_compact,period_ns,0.909
lir_compact,power_mw,81.6423
lir_compact,setup_slack_ns,0.105686
lir_compact,synth_cells,17356
lir_compact,timed_endpoints,32354
lir_compact,wire_length_um,427437
lir_compact_lp,bench_latency_cycles,29
lir_compact_lp,bench_lookup_rate_mlps,990.1
lir_compact_lp,cell_area_um2,4400.1
lir_compact_lp,core_area_um2,53590.6
lir_compact_lp,die_area_um2,55629.9
lir_compact_lp,die_aspect,1.32464
lir_compact_lp,excepted_endpoints,4496
lir_compact_lp,exceptions,22
lir_compact_lp,hold_slack_ns,0.009653
lir_compact_lp,max_delays_ns,6.909
lir_compact_lp,period_ns,0.909
lir_compact_lp,power_mw,35.2732
lir_compact_lp,setup_slack_ns,0.147051
lir_compact_lp,synth_cells,17338
lir_compact_lp,timed_endpoints,32397
lir_compact_lp,wire_length_um,417697
lir_compact_wide,bench_latency_cycles,29
lir_compact_wide,bench_lookup_rate_mlps,990.1
lir_compact_wide,cell_area_um2,4396.64
lir_compact_wide,core_area_um2,53590.6
lir_compact_wide,die_area_um2,55629.9
lir_compact_wide,die_aspect,1.32464
lir_compact_wide,excepted_endpoints,4496
lir_compact_wide,exceptions,22
lir_compact_wide,hold_slack_ns,0.004483
lir_compact_wide,max_delays_ns,6.909
lir_compact_wide,period_ns,0.909
lir_compact_wide,power_mw,30.0111
lir_compact_wide,setup_slack_ns,0.139996
lir_compact_wide,synth_cells,17347
lir_compact_wide,timed_endpoints,32221
lir_compact_wide,wire_length_um,415967
lir_compact_wide_fast,bench_latency_cycles,29
lir_compact_wide_fast,bench_lookup_rate_mlps,1170.35
lir_compact_wide_fast,cell_area_um2,4555.58
lir_compact_wide_fast,core_area_um2,53590.6
lir_compact_wide_fast,die_area_um2,55629.9
lir_compact_wide_fast,die_aspect,1.32464
lir_compact_wide_fast,excepted_endpoints,4494
lir_compact_wide_fast,exceptions,22
lir_compact_wide_fast,hold_slack_ns,0.00435
lir_compact_wide_fast,max_delays_ns,6.769
lir_compact_wide_fast,period_ns,0.769
lir_compact_wide_fast,power_mw,35.2498
lir_compact_wide_fast,setup_slack_ns,0.107046
lir_compact_wide_fast,synth_cells,17579
lir_compact_wide_fast,timed_endpoints,32220
lir_compact_wide_fast,wire_length_um,403833
lir_eco,bench_latency_cycles,29
lir_eco,bench_lookup_rate_mlps,990.1
lir_eco,cell_area_um2,4353.33
lir_eco,core_area_um2,61726.8
lir_eco,die_area_um2,63914.3
lir_eco,excepted_endpoints,4494
lir_eco,exceptions,22
lir_eco,hold_slack_ns,0.003829
lir_eco,max_delays_ns,6.909
lir_eco,period_ns,0.909
lir_eco,power_mw,80.2692
lir_eco,setup_slack_ns,0.126722
lir_eco,synth_cells,17333
lir_eco,timed_endpoints,32166
lir_eco,wire_length_um,391041
lir_eco_sweep,bench_latency_cycles,29
lir_eco_sweep,bench_lookup_rate_mlps,990.1
lir_eco_sweep,cell_area_um2,4356.47
lir_eco_sweep,core_area_um2,61726.8
lir_eco_sweep,die_area_um2,63914.3
lir_eco_sweep,excepted_endpoints,4494
lir_eco_sweep,exceptions,22
lir_eco_sweep,hold_slack_ns,0.00435
lir_eco_sweep,max_delays_ns,6.909
lir_eco_sweep,period_ns,0.909
lir_eco_sweep,power_mw,80.273
lir_eco_sweep,setup_slack_ns,0.128127
lir_eco_sweep,synth_cells,17356
lir_eco_sweep,timed_endpoints,32170
lir_eco_sweep,wire_length_um,391689
lir_fast,bench_latency_cycles,29
lir_fast,bench_lookup_rate_mlps,1170.35
lir_fast,cell_area_um2,4590.02
lir_fast,core_area_um2,61726.8
lir_fast,die_area_um2,63914.3
lir_fast,excepted_endpoints,4496
lir_fast,exceptions,22
lir_fast,hold_slack_ns,0.008238
lir_fast,max_delays_ns,7.678
lir_fast,period_ns,0.769
lir_fast,power_mw,95.3817
lir_fast,setup_slack_ns,0.082658
lir_fast,synth_cells,17332
lir_fast,timed_endpoints,32351
lir_fast,wire_length_um,414378
lir_fast_eco,bench_latency_cycles,29
lir_fast_eco,bench_lookup_rate_mlps,1170.35
lir_fast_eco,cell_area_um2,4595.69
lir_fast_eco,core_area_um2,61726.8
lir_fast_eco,die_area_um2,63914.3
lir_fast_eco,excepted_endpoints,4496
lir_fast_eco,exceptions,22
lir_fast_eco,hold_slack_ns,0.01501
lir_fast_eco,max_delays_ns,7.678
lir_fast_eco,period_ns,0.769
lir_fast_eco,power_mw,95.625
lir_fast_eco,setup_slack_ns,0.091684
lir_fast_eco,synth_cells,17330
lir_fast_eco,timed_endpoints,32355
lir_fast_eco,wire_length_um,421947
