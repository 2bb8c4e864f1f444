name,figure,value
image_verifier,aspect_ratio,1.39982
image_verifier,bench_cycles_per_line,512
image_verifier,bench_power_window_end_ns,561497
image_verifier,bench_power_window_start_ns,553685
image_verifier,bench_search_cycles_band_0,14336
image_verifier,bench_search_cycles_band_1,14336
image_verifier,bench_search_cycles_band_2,14336
image_verifier,cell_area_um2,2.48282e+06
image_verifier,core_area_um2,6.8759e+06
image_verifier,die_area_um2,6.99868e+06
image_verifier,excepted_endpoints,6262
image_verifier,exceptions,11
image_verifier,hold_slack_ns,0.070054
image_verifier,max_delays_ns,7.8125
image_verifier,period_ns,7.8125
image_verifier,power_mw,263.567
image_verifier,setup_slack_ns,0.038743
image_verifier,synth_cells,122943
image_verifier,timed_endpoints,135632
image_verifier,wire_length_um,9.80073e+06
