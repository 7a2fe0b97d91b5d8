name,figure,value
nce,bench_conv_busy_pct,100
nce,bench_lanes,16
nce,bench_rvq_stage_cycles,521
nce,bench_rvq_turnaround_cycles,11
nce,cell_area_um2,10138.2
nce,core_area_um2,61438.3
nce,die_area_um2,63598.9
nce,excepted_endpoints,250
nce,exceptions,15
nce,hold_slack_ns,0.00091
nce,max_delays_ns,1.176
nce,period_ns,1.176
nce,power_mw,47.6531
nce,rvq_stage_cycles_at_32_lanes,260.5
nce,setup_slack_ns,0.075116
nce,synth_cells,62271
nce,timed_endpoints,47267
nce,wire_length_um,772658
nce_950,bench_conv_busy_pct,100
nce_950,bench_lanes,16
nce_950,bench_rvq_stage_cycles,521
nce_950,bench_rvq_turnaround_cycles,11
nce_950,cell_area_um2,10191.9
nce_950,core_area_um2,61438.3
nce_950,die_area_um2,63598.9
nce_950,excepted_endpoints,250
nce_950,exceptions,15
nce_950,hold_slack_ns,0.005041
nce_950,max_delays_ns,1.052
nce_950,period_ns,1.052
nce_950,power_mw,53.0801
nce_950,rvq_stage_cycles_at_32_lanes,260.5
nce_950,setup_slack_ns,0.035332
nce_950,synth_cells,62271
nce_950,timed_endpoints,47257
nce_950,wire_length_um,774123
nce_eco,bench_conv_busy_pct,100
nce_eco,bench_lanes,16
nce_eco,bench_rvq_stage_cycles,521
nce_eco,bench_rvq_turnaround_cycles,11
nce_eco,cell_area_um2,10145.8
nce_eco,core_area_um2,61438.3
nce_eco,die_area_um2,63598.9
nce_eco,excepted_endpoints,250
nce_eco,exceptions,15
nce_eco,hold_slack_ns,0.006948
nce_eco,max_delays_ns,1.176
nce_eco,period_ns,1.176
nce_eco,power_mw,47.8363
nce_eco,rvq_stage_cycles_at_32_lanes,260.5
nce_eco,setup_slack_ns,0.056403
nce_eco,synth_cells,62271
nce_eco,timed_endpoints,47267
nce_eco,wire_length_um,772429
nce_metal_eco,bench_conv_busy_pct,100
nce_metal_eco,bench_lanes,16
nce_metal_eco,bench_rvq_stage_cycles,521
nce_metal_eco,bench_rvq_turnaround_cycles,11
nce_metal_eco,cell_area_um2,10145.8
nce_metal_eco,core_area_um2,61438.3
nce_metal_eco,die_area_um2,63598.9
nce_metal_eco,excepted_endpoints,250
nce_metal_eco,exceptions,15
nce_metal_eco,hold_slack_ns,0.00695
nce_metal_eco,max_delays_ns,1.176
nce_metal_eco,period_ns,1.176
nce_metal_eco,power_mw,47.8363
nce_metal_eco,rvq_stage_cycles_at_32_lanes,260.5
nce_metal_eco,setup_slack_ns,0.05642
nce_metal_eco,synth_cells,62166
nce_metal_eco,timed_endpoints,47287
nce_metal_eco,wire_length_um,772646
nce_wide,bench_conv_busy_pct,100
nce_wide,bench_lanes,16
nce_wide,bench_rvq_stage_cycles,521
nce_wide,bench_rvq_turnaround_cycles,11
nce_wide,cell_area_um2,10114
nce_wide,core_area_um2,61436
nce_wide,die_area_um2,63613.7
nce_wide,excepted_endpoints,250
nce_wide,exceptions,15
nce_wide,hold_slack_ns,0.00174
nce_wide,max_delays_ns,1.176
nce_wide,period_ns,1.176
nce_wide,power_mw,47.3857
nce_wide,rvq_stage_cycles_at_32_lanes,260.5
nce_wide,setup_slack_ns,0.048275
nce_wide,synth_cells,62271
nce_wide,timed_endpoints,47067
nce_wide,wire_length_um,710185
