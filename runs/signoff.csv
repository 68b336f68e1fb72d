name,figure,value
dace_spf,bench_dense_link_stall_cycles,0
dace_spf,bench_flush_cycles,916
dace_spf,bench_link_stall_cycles,0
dace_spf,bench_overflow_link_stall_cycles,66
dace_spf,cell_area_um2,1.19071e+06
dace_spf,core_area_um2,4.66396e+06
dace_spf,die_area_um2,4.85887e+06
dace_spf,excepted_endpoints,6578
dace_spf,exceptions,28
dace_spf,hold_slack_ns,0.034667
dace_spf,max_delays_ns,72.695
dace_spf,period_ns,8.695
dace_spf,power_mw,36.4219
dace_spf,setup_slack_ns,0.723266
dace_spf,synth_cells,48218
dace_spf,timed_endpoints,52538
dace_spf,wire_length_um,3.95133e+06
dace_spf_eco,bench_beyond_flush_cycles,990
dace_spf_eco,bench_beyond_stall_cycles,0
dace_spf_eco,bench_dense_link_stall_cycles,0
dace_spf_eco,bench_flush_cycles,916
dace_spf_eco,bench_link_stall_cycles,0
dace_spf_eco,bench_overflow_link_stall_cycles,66
dace_spf_eco,cell_area_um2,1.43842e+06
dace_spf_eco,core_area_um2,4.66396e+06
dace_spf_eco,die_area_um2,4.85887e+06
dace_spf_eco,excepted_endpoints,6712
dace_spf_eco,exceptions,28
dace_spf_eco,hold_slack_ns,0.03853
dace_spf_eco,max_delays_ns,72.695
dace_spf_eco,period_ns,8.695
dace_spf_eco,power_mw,38.7281
dace_spf_eco,setup_slack_ns,0.344047
dace_spf_eco,synth_cells,53217
dace_spf_eco,timed_endpoints,58875
dace_spf_eco,wire_length_um,4.88081e+06
