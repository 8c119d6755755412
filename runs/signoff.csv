name,figure,value
sacile_t2p,bench_cycles,67552
sacile_t2p,bench_decoder_cycles_per_record,6.98
sacile_t2p,bench_index_to_ar_cycles,4
sacile_t2p,bench_record_to_desc_cycles,5
sacile_t2p,bench_records_per_kcycle,563.9
sacile_t2p,cell_area_um2,2.9161e+06
sacile_t2p,core_area_um2,9.08933e+06
sacile_t2p,die_area_um2,9.22322e+06
sacile_t2p,excepted_endpoints,60288
sacile_t2p,exceptions,10
sacile_t2p,hold_slack_ns,0.089195
sacile_t2p,max_delays_ns,47.8125
sacile_t2p,period_ns,7.8125
sacile_t2p,power_mw,72.1345
sacile_t2p,setup_slack_ns,1.10434
sacile_t2p,synth_cells,98871
sacile_t2p,timed_endpoints,179208
sacile_t2p,wire_length_um,1.03691e+07
sacile_t2p_144,bench_cycles,67539
sacile_t2p_144,bench_decoder_cycles_per_record,6.98
sacile_t2p_144,bench_index_to_ar_cycles,4
sacile_t2p_144,bench_record_to_desc_cycles,5
sacile_t2p_144,bench_records_per_kcycle,563.9
sacile_t2p_144,cell_area_um2,2.9161e+06
sacile_t2p_144,core_area_um2,9.08933e+06
sacile_t2p_144,die_area_um2,9.22322e+06
sacile_t2p_144,excepted_endpoints,60288
sacile_t2p_144,exceptions,10
sacile_t2p_144,hold_slack_ns,0.089195
sacile_t2p_144,max_delays_ns,46.944
sacile_t2p_144,period_ns,6.944
sacile_t2p_144,power_mw,81.0817
sacile_t2p_144,setup_slack_ns,0.235845
sacile_t2p_144,synth_cells,98871
sacile_t2p_144,timed_endpoints,179208
sacile_t2p_144,wire_length_um,1.03691e+07
sacile_t2p_eco2,bench_cycles,67552
sacile_t2p_eco2,bench_decoder_cycles_per_record,6.98
sacile_t2p_eco2,bench_index_to_ar_cycles,4
sacile_t2p_eco2,bench_record_to_desc_cycles,5
sacile_t2p_eco2,bench_records_per_kcycle,563.9
sacile_t2p_eco2,cell_area_um2,2.92468e+06
sacile_t2p_eco2,core_area_um2,9.08933e+06
sacile_t2p_eco2,die_area_um2,9.22322e+06
sacile_t2p_eco2,excepted_endpoints,60278
sacile_t2p_eco2,exceptions,10
sacile_t2p_eco2,hold_slack_ns,0.072992
sacile_t2p_eco2,max_delays_ns,47.8125
sacile_t2p_eco2,period_ns,7.8125
sacile_t2p_eco2,power_mw,72.0688
sacile_t2p_eco2,setup_slack_ns,1.05309
sacile_t2p_eco2,synth_cells,98316
sacile_t2p_eco2,timed_endpoints,179174
sacile_t2p_eco2,wire_length_um,1.07225e+07
sacile_t2p_eco2_144,bench_cycles,67539
sacile_t2p_eco2_144,bench_decoder_cycles_per_record,6.98
sacile_t2p_eco2_144,bench_index_to_ar_cycles,4
sacile_t2p_eco2_144,bench_record_to_desc_cycles,5
sacile_t2p_eco2_144,bench_records_per_kcycle,563.9
sacile_t2p_eco2_144,cell_area_um2,2.92468e+06
sacile_t2p_eco2_144,core_area_um2,9.08933e+06
sacile_t2p_eco2_144,die_area_um2,9.22322e+06
sacile_t2p_eco2_144,excepted_endpoints,60278
sacile_t2p_eco2_144,exceptions,10
sacile_t2p_eco2_144,hold_slack_ns,0.072992
sacile_t2p_eco2_144,max_delays_ns,46.944
sacile_t2p_eco2_144,period_ns,6.944
sacile_t2p_eco2_144,power_mw,81.0063
sacile_t2p_eco2_144,setup_slack_ns,0.184595
sacile_t2p_eco2_144,synth_cells,98316
sacile_t2p_eco2_144,timed_endpoints,179174
sacile_t2p_eco2_144,wire_length_um,1.07225e+07
