name,figure,value
erlcorr,bench_dropped_samples,0
erlcorr,bench_peak_from_ns,672616
erlcorr,bench_peak_to_ns,675616
erlcorr,bench_solver_cycles,22234
erlcorr,cell_area_um2,1.18098e+06
erlcorr,core_area_um2,2.97107e+06
erlcorr,die_area_um2,6.3001e+06
erlcorr,excepted_endpoints,19546
erlcorr,exceptions,22
erlcorr,hold_slack_ns,0.054087
erlcorr,max_delays_ns,7.5
erlcorr,multicycles,6
erlcorr,period_ns,7.5
erlcorr,power_mw,117.296
erlcorr,setup_slack_ns,0.102175
erlcorr,synth_cells,37200
erlcorr,timed_endpoints,63595
erlcorr,wire_length_um,4.71167e+06
