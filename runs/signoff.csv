name,figure,value
evr_chip,bench_hits_lost,0
evr_chip,bench_hits_per_us,49.99
evr_chip,bench_intake_cycles_per_hit,4
evr_chip,bench_lookup_cycles,5
evr_chip,bench_records_per_us,25
evr_chip,bench_window_to_buffer_cycles,27
evr_chip,cell_area_um2,1.36808e+06
evr_chip,core_area_um2,4.46615e+06
evr_chip,die_area_um2,8.10616e+06
evr_chip,excepted_endpoints,864
evr_chip,exceptions,27
evr_chip,hold_slack_ns,0.01493
evr_chip,max_delays_ns,38.51
evr_chip,multicycles,-1
evr_chip,period_ns,8.51
evr_chip,power_mw,75.2057
evr_chip,setup_slack_ns,0.03547
evr_chip,synth_cells,51925
evr_chip,timed_endpoints,62446
evr_chip,wire_length_um,5.91118e+06
