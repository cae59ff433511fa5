name,figure,value
busia_anc,bench_bist_window_end_ns,93737
busia_anc,bench_bist_window_start_ns,58957
busia_anc,bench_frame_cycles,3636
busia_anc,bench_window_end_ns,541070
busia_anc,bench_window_start_ns,509381
busia_anc,cell_area_um2,880715
busia_anc,core_area_um2,3.98338e+06
busia_anc,die_area_um2,7.40711e+06
busia_anc,excepted_endpoints,1556
busia_anc,exceptions,20
busia_anc,hold_slack_ns,0.071188
busia_anc,max_delays_ns,32.695
busia_anc,period_ns,8.695
busia_anc,power_mw,79.2815
busia_anc,setup_slack_ns,1.5454
busia_anc,synth_cells,35973
busia_anc,timed_endpoints,77776
busia_anc,wire_length_um,3.99063e+06
busia_anc_130,bench_bist_window_end_ns,89725
busia_anc_130,bench_bist_window_start_ns,58957
busia_anc_130,bench_frame_cycles,3636
busia_anc_130,bench_window_end_ns,537415
busia_anc_130,bench_window_start_ns,509381
busia_anc_130,cell_area_um2,880715
busia_anc_130,core_area_um2,3.98338e+06
busia_anc_130,die_area_um2,7.40711e+06
busia_anc_130,excepted_endpoints,1556
busia_anc_130,exceptions,20
busia_anc_130,hold_slack_ns,0.071188
busia_anc_130,max_delays_ns,31.692
busia_anc_130,period_ns,7.692
busia_anc_130,power_mw,89.6122
busia_anc_130,setup_slack_ns,0.542399
busia_anc_130,synth_cells,35973
busia_anc_130,timed_endpoints,77776
busia_anc_130,wire_length_um,3.99063e+06
