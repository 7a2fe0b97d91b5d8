name,figure,value
nce,bench_conv_busy_pct,100
nce,bench_lanes,16
nce,bench_rvq_stage_cycles,521
nce,bench_rvq_turnaround_cycles,11
nce,cell_area_um2,10183.8
nce,core_area_um2,61438.3
nce,die_area_um2,63598.9
nce,excepted_endpoints,254
nce,exceptions,15
nce,hold_slack_ns,0.005008
nce,max_delays_ns,1.176
nce,period_ns,1.176
nce,power_mw,71.2217
nce,rvq_stage_cycles_at_32_lanes,260.5
nce,setup_slack_ns,0.088637
nce,synth_cells,63554
nce,timed_endpoints,50541
nce,wire_length_um,774751
