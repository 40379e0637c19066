name,figure,value
spu-base,bench_bitmap_beats_per_kcycle,1000
spu-base,bench_bounds_per_kcycle,750
spu-base,bench_cycles,16631
spu-base,cell_area_um2,17707.9
spu-base,core_area_um2,53740.9
spu-base,die_area_um2,56048.9
spu-base,excepted_endpoints,207
spu-base,exceptions,9
spu-base,hold_slack_ns,-0.337067
spu-base,max_delays_ns,1
spu-base,period_ns,1
spu-base,power_mw,162.043
spu-base,setup_slack_ns,-0.385558
spu-base,standard_cell_utilisation_pct,63.7319
spu-base,synth_cells,78919
spu-base,timed_endpoints,102962
spu-base,wire_length_um,1.63296e+06
