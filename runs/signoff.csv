name,figure,value
foehn_dec,bench_arc_read_busy,0.294
foehn_dec,bench_cycles,35204
foehn_dec,bench_eps_misses,932
foehn_dec,bench_evictions,2541
foehn_dec,bench_relax_per_cycle,1.058
foehn_dec,cell_area_um2,23156.2
foehn_dec,core_area_um2,97212.7
foehn_dec,die_area_um2,100089
foehn_dec,excepted_endpoints,84
foehn_dec,exceptions,16
foehn_dec,hold_slack_ns,0.001567
foehn_dec,max_delays_ns,2.085
foehn_dec,period_ns,1.176
foehn_dec,power_mw,151.122
foehn_dec,setup_slack_ns,0.074601
foehn_dec,synth_cells,106258
foehn_dec,timed_endpoints,146402
foehn_dec,wire_length_um,2.3354e+06
