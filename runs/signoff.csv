name,figure,value
erlcorr,bench_dropped_samples,0
erlcorr,bench_peak_from_ns,672616
erlcorr,bench_peak_to_ns,675616
erlcorr,bench_solver_cycles,22234
