name,figure,value
sacile_t2p,bench_cycles,67910
sacile_t2p,bench_decoder_cycles_per_record,7
sacile_t2p,bench_index_to_ar_cycles,4
sacile_t2p,bench_record_to_desc_cycles,5
sacile_t2p,bench_records_per_kcycle,560.8
sacile_t2p,cell_area_um2,2.85687e+06
sacile_t2p,core_area_um2,9.08933e+06
sacile_t2p,die_area_um2,9.22322e+06
sacile_t2p,excepted_endpoints,57568
sacile_t2p,exceptions,10
sacile_t2p,hold_slack_ns,0.076881
sacile_t2p,max_delays_ns,47.8125
sacile_t2p,period_ns,7.8125
sacile_t2p,power_mw,103.453
sacile_t2p,setup_slack_ns,0.378812
sacile_t2p,synth_cells,100868
sacile_t2p,timed_endpoints,177286
sacile_t2p,wire_length_um,9.9261e+06
sacile_t2p_eco1,bench_cycles,67552
sacile_t2p_eco1,bench_decoder_cycles_per_record,6.98
sacile_t2p_eco1,bench_index_to_ar_cycles,4
sacile_t2p_eco1,bench_record_to_desc_cycles,5
sacile_t2p_eco1,bench_records_per_kcycle,563.9
sacile_t2p_eco1,cell_area_um2,2.86386e+06
sacile_t2p_eco1,core_area_um2,9.08933e+06
sacile_t2p_eco1,die_area_um2,9.22322e+06
sacile_t2p_eco1,excepted_endpoints,57568
sacile_t2p_eco1,exceptions,10
sacile_t2p_eco1,hold_slack_ns,0.077629
sacile_t2p_eco1,max_delays_ns,47.8125
sacile_t2p_eco1,period_ns,7.8125
sacile_t2p_eco1,power_mw,103.905
sacile_t2p_eco1,setup_slack_ns,0.348387
sacile_t2p_eco1,synth_cells,100920
sacile_t2p_eco1,timed_endpoints,177286
sacile_t2p_eco1,wire_length_um,9.99653e+06
