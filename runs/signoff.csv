name,figure,value
conure_vpu,bench_fma_per_kcycle,1000
conure_vpu,bench_window_end_ns,8377
conure_vpu,bench_window_start_ns,6857
conure_vpu,cell_area_um2,5504.69
conure_vpu,core_area_um2,26333
conure_vpu,die_area_um2,39267.7
conure_vpu,excepted_endpoints,330
conure_vpu,exceptions,11
conure_vpu,hold_slack_ns,0.009646
conure_vpu,max_delays_ns,1.176
conure_vpu,period_ns,1.176
conure_vpu,power_mw,81.2093
conure_vpu,setup_slack_ns,0.065719
conure_vpu,synth_cells,23265
conure_vpu,timed_endpoints,56746
conure_vpu,wire_length_um,428358
conure_vpu_shift,bench_fma_per_kcycle,1000
conure_vpu_shift,bench_window_end_ns,8377
conure_vpu_shift,bench_window_start_ns,6857
conure_vpu_shift,cell_area_um2,5504.69
conure_vpu_shift,core_area_um2,26333
conure_vpu_shift,die_area_um2,39267.7
conure_vpu_shift,excepted_endpoints,330
conure_vpu_shift,exceptions,11
conure_vpu_shift,hold_slack_ns,0.009646
conure_vpu_shift,max_delays_ns,1.176
conure_vpu_shift,period_ns,1.176
conure_vpu_shift,power_mw,21.9407
conure_vpu_shift,setup_slack_ns,0.065719
conure_vpu_shift,synth_cells,23265
conure_vpu_shift,timed_endpoints,56746
conure_vpu_shift,wire_length_um,428358
vpu_pair,bench_fma_per_kcycle,1000
vpu_pair,bench_window_end_ns,8377
vpu_pair,bench_window_start_ns,6857
vpu_pair,cell_area_um2,2644.13
vpu_pair,core_area_um2,5879.31
vpu_pair,die_area_um2,5917.37
vpu_pair,excepted_endpoints,0
vpu_pair,exceptions,2
vpu_pair,hold_slack_ns,0.011143
vpu_pair,period_ns,1.176
vpu_pair,power_mw,17.3195
vpu_pair,setup_slack_ns,0.020294
vpu_pair,synth_cells,17738
vpu_pair,timed_endpoints,16502
vpu_pair,wire_length_um,138730
vpu_pair_shift,bench_fma_per_kcycle,1000
vpu_pair_shift,bench_window_end_ns,8377
vpu_pair_shift,bench_window_start_ns,6857
vpu_pair_shift,cell_area_um2,2644.13
vpu_pair_shift,core_area_um2,5879.31
vpu_pair_shift,die_area_um2,5917.37
vpu_pair_shift,excepted_endpoints,0
vpu_pair_shift,exceptions,2
vpu_pair_shift,hold_slack_ns,0.011143
vpu_pair_shift,period_ns,1.176
vpu_pair_shift,power_mw,2.88205
vpu_pair_shift,setup_slack_ns,0.020294
vpu_pair_shift,synth_cells,17738
vpu_pair_shift,timed_endpoints,16502
vpu_pair_shift,wire_length_um,138730
