name,figure,value
busia_anc,bench_bist_window_end_ns,93737
busia_anc,bench_bist_window_start_ns,58957
busia_anc,bench_frame_cycles,3636
busia_anc,bench_window_end_ns,541070
busia_anc,bench_window_start_ns,509381
busia_anc,cell_area_um2,885679
busia_anc,core_area_um2,3.98338e+06
busia_anc,die_area_um2,7.40711e+06
busia_anc,excepted_endpoints,1552
busia_anc,exceptions,20
busia_anc,hold_slack_ns,0.069885
busia_anc,max_delays_ns,32.695
busia_anc,period_ns,8.695
busia_anc,power_mw,79.1588
busia_anc,setup_slack_ns,0.633268
busia_anc,synth_cells,35271
busia_anc,timed_endpoints,77766
busia_anc,wire_length_um,3.965e+06
