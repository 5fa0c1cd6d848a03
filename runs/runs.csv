run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2
r01_macro_grid,a5063f4-dirty,5_pins,,,,,,21,
r02_first_place,5dc4f62-dirty,9_place,19.3,0.0,,,,19325,3856.7
r03_reset_bounds_before,5dc4f62-dirty,9_place,-20.0,-43.0,,,,19295,3854.3
r03_reset_bounds_after,5dc4f62-dirty,9_place,-13.1,-13.1,,,,19358,
r04_aim_before,5dc4f62-dirty,9_place,-437.5,-23596.2,,,,19358,
r04_aim_placement,5dc4f62-dirty,9_place,-179.7,-2618.5,,,,20293,3943.1
r04_aim_repair,5dc4f62-dirty,9_place,6.3,0.0,,,,20245,3931.2
r05_place,5dc4f62-dirty,9_place,58.9,0.0,,,,20241,3674.2
r06_regions_merge_control,5dc4f62-dirty,9_place,-293.7,-3219.8,,,,20865,
r06_regions_e_control,5dc4f62-dirty,9_place,-135.0,-3474.8,,,,20967,
r06_region_control,5dc4f62-dirty,9_place,73.0,0.0,,,,20374,3679.7
r07_place,f12da4e,9_place,75.6,0.0,,,,19900,3654.7
r07_route_first,f12da4e-dirty,12_droute,,,,,13,,
r07_route,f12da4e-dirty,14_eco,52.2,0.0,7.4,0,0,30753,4583.1
r08_trunk_first,b6a445f-dirty,14_eco,33.1,0.0,9.1,0,0,27195,4351.8
r08_clock_tree,b6a445f-dirty,14_eco,42.6,0.0,8.5,0,0,27279,4372.5
r09_first_signoff,f7b9ccb,signoff,146.7,0.0,12.3,0,1078,30753,4583.1
r10_route,571c9d9,14_eco,49.6,0.0,3.9,0,0,27377,4379.3
r10_signoff,571c9d9,signoff,149.2,0.0,12.1,0,0,27377,4379.3
r10b_signoff,4c4a58c,signoff,149.2,0.0,12.1,0,0,27377,4379.3
r11_signoff,8b48c80,signoff,145.7,0.0,10.1,0,0,27208,4392.3
r12_route,a305a22,14_eco,42.1,0.0,0.7,0,0,26396,4321.0
r12_signoff,a305a22,signoff,126.5,0.0,3.8,0,0,26396,4321.0
r12b_signoff,a305a22,signoff,126.5,0.0,3.8,0,0,26396,4321.0
r13_eco_route,2a437d8,eco,43.0,0.0,0.7,0,0,26524,4350.9
r13_eco_signoff,2a437d8,signoff,126.5,0.0,3.8,0,0,26524,4350.9
r14_release_lir,cad1ee9,signoff,126.5,0.0,3.8,0,0,26396,4321.0
r14_release_eco,cad1ee9,signoff,126.5,0.0,3.8,0,0,26524,4350.9
r16_fast_place,a152b85,9_place,23.0,0.0,,,,21811,3847.1
r16_fast_a_slack,a152b85,signoff,73.9,0.0,9.6,0,,,
r16_fast_r04,a152b85,signoff,77.6,0.0,11.6,0,0,28452,4520.7
r17_release_lir,5db419a,signoff,126.5,0.0,3.8,0,0,26396,4321.0
r17_release_eco,5db419a,signoff,126.5,0.0,3.8,0,0,26524,4350.9
r17_release_fast,5db419a,signoff,77.6,0.0,11.6,0,0,28452,4520.7
r20_fast_eco_r02,ac1926b,signoff,78.4,0.0,11.7,0,0,28452,4520.7
r21_release_lir,4222b7a,signoff,126.5,0.0,3.8,0,0,26396,4321.0
r21_release_eco,4222b7a,signoff,126.5,0.0,3.8,0,0,26524,4350.9
r21_release_fast,4222b7a,signoff,77.6,0.0,11.6,0,0,28452,4520.7
r21_release_fast_eco,4222b7a,signoff,78.4,0.0,11.7,0,0,28452,4520.7
r22_esw_t2,53ce828-dirty,signoff-slack,126.5,0.0,3.8,0,,26555,4354.1
r22_esw_t3,3545851,signoff-slack,126.5,0.0,4.4,0,,26555,4354.1
r22_esw_r01,0976d62,signoff,126.5,0.0,4.4,0,0,26555,4354.1
r22_esw_r02,0976d62,signoff,126.5,0.0,4.4,0,0,26555,4354.1
r23_release_lir,2e929ce,signoff,126.5,0.0,3.8,0,0,26396,4321.0
r23_release_eco,2e929ce,signoff,126.5,0.0,3.8,0,0,26524,4350.9
r23_release_fast,2e929ce,signoff,77.6,0.0,11.6,0,0,28452,4520.7
r23_release_fast_eco,2e929ce,signoff,78.4,0.0,11.7,0,0,28452,4520.7
r23_release_eco_sweep,2e929ce,signoff,126.5,0.0,4.4,0,0,26555,4354.1
r24_cmp_t0,2a6a99d-dirty,14_eco,46.3,0.0,3.3,0,0,28518,4553.6
r24_cmp_t1,2a6a99d-dirty,14_eco,42.5,0.0,1.5,0,0,28431,4544.8
r24_cmp_t2,2a6a99d-dirty,14_eco,41.5,0.0,9.4,0,0,27541,4472.3
r24_cmp_t3,2a6a99d-dirty,14_eco,18.1,0.0,3.1,0,0,27106,4444.6
r24_cmp_t4,2a6a99d-dirty,14_eco,19.6,0.0,1.8,0,0,26435,4386.1
r25_cmp_r01,b831649,signoff,73.8,0.0,-5.5,0,0,26435,4386.1
r25_cmp_t5,b831649-dirty,signoff-slack,104.7,0.0,12.1,0,,26894,4408.0
r25_cmp_r02,5164036,signoff,104.7,0.0,12.1,0,0,26894,4408.0
r26_release_lir,b4b7619,signoff,126.5,0.0,3.8,0,0,26396,4321.0
r26_release_eco,b4b7619,signoff,126.5,0.0,3.8,0,0,26524,4350.9
r26_release_fast,b4b7619,signoff,77.6,0.0,11.6,0,0,28452,4520.7
r26_release_fast_eco,b4b7619,signoff,78.4,0.0,11.7,0,0,28452,4520.7
r26_release_eco_sweep,b4b7619,signoff,126.5,0.0,4.4,0,0,26555,4354.1
r26_release_compact,b4b7619,signoff,104.7,0.0,12.1,0,0,26894,4408.0
r27_power_baseline,916b162,signoff,,,,,,26894,4408.0
r29_compact_lp_signoff,1f7629b,signoff,157.5,0.0,13.7,0,0,25935,4343.7
r30_lever_vt2,1f7629b,signoff,150.2,,13.7,,,,
r30_lever_clk2,1f7629b,signoff,170.2,,11.0,,,,
r31_release_compact_lp,83c6ba8,signoff,157.5,0.0,13.7,0,0,25935,4343.7
wide_t0,21ff602-dirty,14_eco,54.8,0.0,5.8,0,2,,
wide_t1,19813fc,14_eco,37.8,0.0,1.5,0,0,,
wide_r01,19813fc,signoff,104.4,0.0,13.5,0,0,,4474.2
wide_r02,a54a564,signoff,103.9,0.0,8.4,0,0,27386,4411.8
wide_r03,bf9171d,signoff,103.9,0.0,8.4,0,0,27386,4411.8
r34_release_compact_wide,0bf3239,signoff,103.9,0.0,8.4,0,0,27386,4411.8
wf_t0,23f4f94-dirty,11_groute,-23.8,-127.2,5.8,0,,,
wf_t1,caff061,11_groute,7.5,0.0,2.1,0,,,
cwf_nl,d8e94ff-dirty,14_eco,22.7,0.0,2.5,,0,,4622.7
wf_leaves_slack,d8e94ff-dirty,signoff,107.9,,4.4,,,,
wf_r01,e630fec,signoff,107.9,0.0,4.4,0,0,29202,4553.1
wf_peak_r01,e630fec,signoff,,,,,,,
r39_release_compact_wide_fast,e9a487c,signoff,107.9,0.0,4.4,0,0,29202,4553.1
rf_fast_eco_first,2f6ba73,signoff,68.6,0.0,8.7,0,,29331,4610.9
rf_compact_wide_fast,2f6ba73,signoff,106.7,0.0,4.3,0,0,29217,4555.1
rf_compact_lp,0776d43,signoff,119.4,0.0,13.4,0,0,26283,4368.0
rf_compact_wide,0776d43,signoff,166.5,0.0,6.2,0,0,26972,4341.9
rf_compact_lp_peak,0776d43,signoff,,,,,,,
rf_compact_wide_fast_peak,0776d43,signoff,,,,,,,
rf_compact_wide_peak,0776d43,signoff,,,,,,,
rf_eco_sweep,a7a02d3,signoff,126.5,0.0,4.3,0,0,26572,4356.3
rf_fast_eco,a7a02d3,signoff,77.5,0.0,12.4,0,0,29679,4663.1
rf_compact,a7a02d3,signoff,104.7,0.0,12.1,0,0,26912,4410.3
rf_eco,a7a02d3,signoff,126.5,0.0,3.8,0,0,26540,4353.1
rf_lir,08baa19,signoff,126.5,0.0,3.8,0,0,26410,4323.1
rf_fast,08baa19,signoff,99.9,0.0,13.9,0,0,28841,4606.0
rt_lir,1e1b4c6,signoff,126.6,0.0,3.8,0,0,26415,4323.5
rt_eco,1e1b4c6,signoff,126.7,0.0,3.8,0,0,26541,4353.3
rt_eco_sweep,1e1b4c6,signoff,128.1,0.0,4.3,0,0,26570,4356.5
rt_compact,1e1b4c6,signoff,105.7,0.0,12.1,0,0,26907,4410.2
rt_compact_lp,1e1b4c6,signoff,147.1,0.0,9.7,0,0,26669,4400.1
rt_compact_wide,1e1b4c6,signoff,140.0,0.0,4.5,0,0,27472,4396.6
rt_fast,1e1b4c6,signoff,82.7,0.0,8.2,0,0,29274,4590.0
rt_fast_eco,1e1b4c6,signoff,91.7,0.0,15.0,0,0,29019,4595.7
rt_compact_wide_fast,1e1b4c6,signoff,107.0,0.0,4.3,0,0,29222,4555.6
r41_release_lir,1e1b4c6,signoff,126.6,0.0,3.8,0,0,26415,4323.5
r41_release_eco,1e1b4c6,signoff,126.7,0.0,3.8,0,0,26541,4353.3
r41_release_eco_sweep,1e1b4c6,signoff,128.1,0.0,4.3,0,0,26570,4356.5
r41_release_compact,1e1b4c6,signoff,105.7,0.0,12.1,0,0,26907,4410.2
r41_release_compact_wide,1e1b4c6,signoff,140.0,0.0,4.5,0,0,27472,4396.6
r41_release_fast,1e1b4c6,signoff,82.7,0.0,8.2,0,0,29274,4590.0
r41_release_fast_eco,1e1b4c6,signoff,91.7,0.0,15.0,0,0,29019,4595.7
r41_release_compact_wide_fast,1e1b4c6,signoff,107.0,0.0,4.3,0,0,29222,4555.6
r41_release_compact_lp,704b9cb,signoff,147.1,0.0,9.7,0,0,26669,4400.1
r41_release_compact_lp_peak,1e1b4c6,signoff,,,,,,,
r41_release_compact_wide_peak,1e1b4c6,signoff,,,,,,,
r41_release_compact_wide_fast_peak,1e1b4c6,signoff,,,,,,,
r42_release_lir,16d68c8,signoff,126.6,0.0,3.8,0,0,26415,4323.5
r42_release_eco,16d68c8,signoff,126.7,0.0,3.8,0,0,26541,4353.3
r42_release_eco_sweep,16d68c8,signoff,128.1,0.0,4.3,0,0,26570,4356.5
r42_release_compact,16d68c8,signoff,105.7,0.0,12.1,0,0,26907,4410.2
r42_release_compact_lp,16d68c8,signoff,147.1,0.0,9.7,0,0,26669,4400.1
r42_release_compact_wide,16d68c8,signoff,140.0,0.0,4.5,0,0,27472,4396.6
r42_release_fast,16d68c8,signoff,82.7,0.0,8.2,0,0,29274,4590.0
r42_release_fast_eco,16d68c8,signoff,91.7,0.0,15.0,0,0,29019,4595.7
r42_release_compact_wide_fast,16d68c8,signoff,107.0,0.0,4.3,0,0,29222,4555.6
r42_release_compact_lp_peak,16d68c8,signoff,,,,,,,
r42_release_compact_wide_peak,16d68c8,signoff,,,,,,,
r42_release_compact_wide_fast_peak,16d68c8,signoff,,,,,,,
