name,figure,value
foehn_dec,bench_arc_read_busy,0.471
foehn_dec,bench_cycles,23319
foehn_dec,bench_eps_misses,326
foehn_dec,bench_evictions,1803
foehn_dec,bench_relax_per_cycle,1.622
foehn_dec,cell_area_um2,30283.6
foehn_dec,core_area_um2,97212.7
foehn_dec,die_area_um2,100089
foehn_dec,excepted_endpoints,84
foehn_dec,exceptions,16
foehn_dec,hold_slack_ns,0.012081
foehn_dec,max_delays_ns,2.085
foehn_dec,period_ns,1.176
foehn_dec,power_mw,161.846
foehn_dec,setup_slack_ns,0.034108
foehn_dec,synth_cells,145892
foehn_dec,timed_endpoints,186250
foehn_dec,wire_length_um,2.15642e+06
foehn_dec_eco,bench_arc_read_busy,0.471
foehn_dec_eco,bench_cycles,23319
foehn_dec_eco,bench_eps_misses,326
foehn_dec_eco,bench_evictions,1803
foehn_dec_eco,bench_relax_per_cycle,1.622
foehn_dec_eco,cell_area_um2,30312.6
foehn_dec_eco,core_area_um2,97212.7
foehn_dec_eco,die_area_um2,100089
foehn_dec_eco,eco_changed_cells_pct,0.79677
foehn_dec_eco,excepted_endpoints,84
foehn_dec_eco,exceptions,16
foehn_dec_eco,hold_slack_ns,0.01209
foehn_dec_eco,max_delays_ns,2.085
foehn_dec_eco,period_ns,1.176
foehn_dec_eco,power_mw,161.749
foehn_dec_eco,setup_slack_ns,0.047003
foehn_dec_eco,synth_cells,145892
foehn_dec_eco,timed_endpoints,186250
foehn_dec_eco,wire_length_um,2.13789e+06
