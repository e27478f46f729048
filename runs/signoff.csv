name,figure,value
hanoi,bench_dropped_samples,0
hanoi,bench_peak_end_ns,4.12096e+06
hanoi,bench_peak_start_ns,4.09846e+06
hanoi,bench_processing_cycles,2210
hanoi,bench_report_latency_cycles,2400
hanoi,bench_sym2_end_ns,3.09696e+06
hanoi,bench_sym2_start_ns,3.07446e+06
hanoi,cell_area_um2,1.18734e+06
hanoi,core_area_um2,6.55078e+06
hanoi,die_area_um2,1.07584e+07
hanoi,excepted_endpoints,2166
hanoi,exceptions,21
hanoi,hold_slack_ns,0.013282
hanoi,max_delays_ns,68
hanoi,multicycles,3
hanoi,period_ns,10
hanoi,power_mw,129.953
hanoi,setup_slack_ns,0.790152
hanoi,synth_cells,59713
hanoi,timed_endpoints,58679
hanoi,wire_length_um,3.87437e+06
