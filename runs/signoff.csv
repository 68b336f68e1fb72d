name,figure,value
dace_spf,bench_flush_cycles,911
dace_spf,bench_link_stall_cycles,0
dace_spf,cell_area_um2,1.19778e+06
dace_spf,core_area_um2,4.78572e+06
dace_spf,die_area_um2,4.98312e+06
dace_spf,excepted_endpoints,6650
dace_spf,exceptions,28
dace_spf,hold_slack_ns,0.047284
dace_spf,max_delays_ns,72.695
dace_spf,period_ns,8.695
dace_spf,power_mw,41.6426
dace_spf,setup_slack_ns,0.753806
dace_spf,synth_cells,49564
dace_spf,timed_endpoints,51311
dace_spf,wire_length_um,4.16871e+06
