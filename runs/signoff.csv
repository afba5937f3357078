name,figure,value
dcmp,bench_cycles,20352
dcmp,bench_output_bytes_per_cycle,31.767
dcmp,bench_stream_period_S128_L1,555
dcmp,bench_stream_period_S128_L20,859
dcmp,bench_stream_period_S16_L1,107
dcmp,bench_stream_period_S16_L20,411
dcmp,bench_stream_period_S256_L1,1067
dcmp,bench_stream_period_S256_L20,1371
dcmp,bench_stream_period_S32_L1,171
dcmp,bench_stream_period_S32_L20,475
dcmp,bench_stream_period_S4_L1,59
dcmp,bench_stream_period_S4_L20,363
dcmp,bench_stream_period_S512_L1,2091
dcmp,bench_stream_period_S512_L20,2395
dcmp,bench_stream_period_S64_L1,299
dcmp,bench_stream_period_S64_L20,603
dcmp,bench_stream_period_S96_L1,427
dcmp,bench_stream_period_S96_L20,731
dcmp,bench_stream_rate_S128_L1,7.38
dcmp,bench_stream_rate_S128_L20,4.768
dcmp,bench_stream_rate_S16_L1,4.785
dcmp,bench_stream_rate_S16_L20,1.246
dcmp,bench_stream_rate_S256_L1,7.678
dcmp,bench_stream_rate_S256_L20,5.975
dcmp,bench_stream_rate_S32_L1,5.988
dcmp,bench_stream_rate_S32_L20,2.156
dcmp,bench_stream_rate_S4_L1,2.169
dcmp,bench_stream_rate_S4_L20,0.353
dcmp,bench_stream_rate_S512_L1,7.835
dcmp,bench_stream_rate_S512_L20,6.841
dcmp,bench_stream_rate_S64_L1,6.849
dcmp,bench_stream_rate_S64_L20,3.396
dcmp,bench_stream_rate_S96_L1,7.194
dcmp,bench_stream_rate_S96_L20,4.202
dcmp,bench_symbols_per_cycle,8
dcmp,bench_symbols_per_cycle_loading,8
dcmp,bench_symbols_per_cycle_loading_16_symbols,8
dcmp,bench_symbols_per_cycle_run_pairs_1,8
dcmp,bench_symbols_per_cycle_run_pairs_3,8
dcmp,bench_symbols_per_cycle_run_pairs_sparse,8
dcmp,bench_tensor_gap_cycles,347
dcmp,bench_tensor_gap_cycles_16_symbols,43
dcmp,cell_area_um2,9169.92
dcmp,core_area_um2,35517.2
dcmp,die_area_um2,36542.1
dcmp,excepted_endpoints,900
dcmp,exceptions,12
dcmp,hold_slack_ns,0.004449
dcmp,max_delays_ns,11.25
dcmp,period_ns,1.25
dcmp,power_mw,102.182
dcmp,setup_slack_ns,0.035892
dcmp,synth_cells,48226
dcmp,timed_endpoints,50170
dcmp,wire_length_um,410018
dcmp_900,bench_cycles,20714
dcmp_900,bench_output_bytes_per_cycle,31.767
dcmp_900,bench_stream_period_S128_L1,528
dcmp_900,bench_stream_period_S128_L20,604
dcmp_900,bench_stream_period_S16_L1,80
dcmp_900,bench_stream_period_S16_L20,361
dcmp_900,bench_stream_period_S256_L1,1040
dcmp_900,bench_stream_period_S256_L20,1116
dcmp_900,bench_stream_period_S32_L1,144
dcmp_900,bench_stream_period_S32_L20,381
dcmp_900,bench_stream_period_S4_L1,41
dcmp_900,bench_stream_period_S4_L20,348
dcmp_900,bench_stream_period_S512_L1,2064
dcmp_900,bench_stream_period_S512_L20,2140
dcmp_900,bench_stream_period_S64_L1,272
dcmp_900,bench_stream_period_S64_L20,418
dcmp_900,bench_stream_period_S96_L1,400
dcmp_900,bench_stream_period_S96_L20,476
dcmp_900,bench_stream_rate_S128_L1,7.758
dcmp_900,bench_stream_rate_S128_L20,6.781
dcmp_900,bench_stream_rate_S16_L1,6.4
dcmp_900,bench_stream_rate_S16_L20,1.418
dcmp_900,bench_stream_rate_S256_L1,7.877
dcmp_900,bench_stream_rate_S256_L20,7.341
dcmp_900,bench_stream_rate_S32_L1,7.111
dcmp_900,bench_stream_rate_S32_L20,2.688
dcmp_900,bench_stream_rate_S4_L1,3.122
dcmp_900,bench_stream_rate_S4_L20,0.368
dcmp_900,bench_stream_rate_S512_L1,7.938
dcmp_900,bench_stream_rate_S512_L20,7.656
dcmp_900,bench_stream_rate_S64_L1,7.529
dcmp_900,bench_stream_rate_S64_L20,4.9
dcmp_900,bench_stream_rate_S96_L1,7.68
dcmp_900,bench_stream_rate_S96_L20,6.454
dcmp_900,bench_symbols_per_cycle,8
dcmp_900,bench_symbols_per_cycle_loading,7.8355
dcmp_900,bench_symbols_per_cycle_loading_16_symbols,7.9805
dcmp_900,bench_symbols_per_cycle_run_pairs_1,8
dcmp_900,bench_symbols_per_cycle_run_pairs_3,8
dcmp_900,bench_symbols_per_cycle_run_pairs_sparse,8
dcmp_900,bench_tensor_gap_cycles,6
dcmp_900,bench_tensor_gap_cycles_16_symbols,6
dcmp_900,cell_area_um2,9120.88
dcmp_900,core_area_um2,35517.2
dcmp_900,die_area_um2,36542.1
dcmp_900,excepted_endpoints,900
dcmp_900,exceptions,12
dcmp_900,hold_slack_ns,0.007631
dcmp_900,max_delays_ns,11.111
dcmp_900,period_ns,1.111
dcmp_900,power_mw,114.464
dcmp_900,setup_slack_ns,0.029145
dcmp_900,synth_cells,48686
dcmp_900,timed_endpoints,50124
dcmp_900,wire_length_um,411076
dcmp_eco,bench_cycles,20352
dcmp_eco,bench_output_bytes_per_cycle,31.767
dcmp_eco,bench_stream_period_S128_L1,528
dcmp_eco,bench_stream_period_S128_L20,604
dcmp_eco,bench_stream_period_S16_L1,80
dcmp_eco,bench_stream_period_S16_L20,361
dcmp_eco,bench_stream_period_S256_L1,1040
dcmp_eco,bench_stream_period_S256_L20,1116
dcmp_eco,bench_stream_period_S32_L1,144
dcmp_eco,bench_stream_period_S32_L20,381
dcmp_eco,bench_stream_period_S4_L1,41
dcmp_eco,bench_stream_period_S4_L20,348
dcmp_eco,bench_stream_period_S512_L1,2064
dcmp_eco,bench_stream_period_S512_L20,2140
dcmp_eco,bench_stream_period_S64_L1,272
dcmp_eco,bench_stream_period_S64_L20,418
dcmp_eco,bench_stream_period_S96_L1,400
dcmp_eco,bench_stream_period_S96_L20,476
dcmp_eco,bench_stream_rate_S128_L1,7.758
dcmp_eco,bench_stream_rate_S128_L20,6.781
dcmp_eco,bench_stream_rate_S16_L1,6.4
dcmp_eco,bench_stream_rate_S16_L20,1.418
dcmp_eco,bench_stream_rate_S256_L1,7.877
dcmp_eco,bench_stream_rate_S256_L20,7.341
dcmp_eco,bench_stream_rate_S32_L1,7.111
dcmp_eco,bench_stream_rate_S32_L20,2.688
dcmp_eco,bench_stream_rate_S4_L1,3.122
dcmp_eco,bench_stream_rate_S4_L20,0.368
dcmp_eco,bench_stream_rate_S512_L1,7.938
dcmp_eco,bench_stream_rate_S512_L20,7.656
dcmp_eco,bench_stream_rate_S64_L1,7.529
dcmp_eco,bench_stream_rate_S64_L20,4.9
dcmp_eco,bench_stream_rate_S96_L1,7.68
dcmp_eco,bench_stream_rate_S96_L20,6.454
dcmp_eco,bench_symbols_per_cycle,8
dcmp_eco,bench_symbols_per_cycle_loading,7.8355
dcmp_eco,bench_symbols_per_cycle_loading_16_symbols,7.9805
dcmp_eco,bench_symbols_per_cycle_run_pairs_1,8
dcmp_eco,bench_symbols_per_cycle_run_pairs_3,8
dcmp_eco,bench_symbols_per_cycle_run_pairs_sparse,8
dcmp_eco,bench_tensor_gap_cycles,6
dcmp_eco,bench_tensor_gap_cycles_16_symbols,6
dcmp_eco,cell_area_um2,9176.62
dcmp_eco,core_area_um2,35517.2
dcmp_eco,die_area_um2,36542.1
dcmp_eco,eco_cells_changed,267
dcmp_eco,excepted_endpoints,900
dcmp_eco,exceptions,12
dcmp_eco,hold_slack_ns,0.005084
dcmp_eco,max_delays_ns,11.25
dcmp_eco,period_ns,1.25
dcmp_eco,power_mw,102.191
dcmp_eco,setup_slack_ns,0.034834
dcmp_eco,synth_cells,48346
dcmp_eco,timed_endpoints,50178
dcmp_eco,wire_length_um,415880
dcmp_l3,bench_cycles,20184
dcmp_l3,bench_output_bytes_per_cycle,23.837
dcmp_l3,bench_symbols_per_cycle,6
dcmp_l3,bench_symbols_per_cycle_loading,5.8766
dcmp_l3,bench_symbols_per_cycle_loading_16_symbols,5.9854
dcmp_l3,bench_symbols_per_cycle_loading_16_symbols_overlapped,5.9854
dcmp_l3,bench_symbols_per_cycle_loading_16_symbols_serial,6
dcmp_l3,bench_symbols_per_cycle_loading_overlapped,5.8766
dcmp_l3,bench_symbols_per_cycle_loading_serial,6
dcmp_l3,bench_symbols_per_cycle_run_pairs_1,6
dcmp_l3,bench_symbols_per_cycle_run_pairs_3,6
dcmp_l3,bench_symbols_per_cycle_run_pairs_sparse,6
dcmp_l3,bench_symbols_per_cycle_stream,5.8682
dcmp_l3,bench_symbols_per_cycle_stream_16_symbols,5.9767
dcmp_l3,bench_symbols_per_cycle_stream_16_symbols_overlapped,5.9767
dcmp_l3,bench_symbols_per_cycle_stream_16_symbols_serial,5.9492
dcmp_l3,bench_symbols_per_cycle_stream_overlapped,5.8682
dcmp_l3,bench_symbols_per_cycle_stream_serial,5.638
dcmp_l3,bench_tensor_gap_cycles,6
dcmp_l3,bench_tensor_gap_cycles_16_symbols,6
dcmp_l3,bench_tensor_gap_cycles_16_symbols_overlapped,6
dcmp_l3,bench_tensor_gap_cycles_16_symbols_serial,35
dcmp_l3,bench_tensor_gap_cycles_overlapped,6
dcmp_l3,bench_tensor_gap_cycles_serial,263
dcmp_l3,cell_area_um2,7315.5
dcmp_l3,core_area_um2,27662.3
dcmp_l3,die_area_um2,28567.8
dcmp_l3,excepted_endpoints,896
dcmp_l3,exceptions,12
dcmp_l3,hold_slack_ns,0.009764
dcmp_l3,max_delays_ns,11.25
dcmp_l3,period_ns,1.25
dcmp_l3,power_mw,77.2632
dcmp_l3,setup_slack_ns,0.061057
dcmp_l3,synth_cells,38304
dcmp_l3,timed_endpoints,40804
dcmp_l3,wire_length_um,327994
dcmp_m1,bench_cycles,20352
dcmp_m1,bench_output_bytes_per_cycle,31.767
dcmp_m1,bench_stream_period_S128_L1,528
dcmp_m1,bench_stream_period_S128_L20,604
dcmp_m1,bench_stream_period_S16_L1,80
dcmp_m1,bench_stream_period_S16_L20,361
dcmp_m1,bench_stream_period_S256_L1,1040
dcmp_m1,bench_stream_period_S256_L20,1116
dcmp_m1,bench_stream_period_S32_L1,144
dcmp_m1,bench_stream_period_S32_L20,381
dcmp_m1,bench_stream_period_S4_L1,41
dcmp_m1,bench_stream_period_S4_L20,348
dcmp_m1,bench_stream_period_S512_L1,2064
dcmp_m1,bench_stream_period_S512_L20,2140
dcmp_m1,bench_stream_period_S64_L1,272
dcmp_m1,bench_stream_period_S64_L20,418
dcmp_m1,bench_stream_period_S96_L1,400
dcmp_m1,bench_stream_period_S96_L20,476
dcmp_m1,bench_stream_rate_S128_L1,7.758
dcmp_m1,bench_stream_rate_S128_L20,6.781
dcmp_m1,bench_stream_rate_S16_L1,6.4
dcmp_m1,bench_stream_rate_S16_L20,1.418
dcmp_m1,bench_stream_rate_S256_L1,7.877
dcmp_m1,bench_stream_rate_S256_L20,7.341
dcmp_m1,bench_stream_rate_S32_L1,7.111
dcmp_m1,bench_stream_rate_S32_L20,2.688
dcmp_m1,bench_stream_rate_S4_L1,3.122
dcmp_m1,bench_stream_rate_S4_L20,0.368
dcmp_m1,bench_stream_rate_S512_L1,7.938
dcmp_m1,bench_stream_rate_S512_L20,7.656
dcmp_m1,bench_stream_rate_S64_L1,7.529
dcmp_m1,bench_stream_rate_S64_L20,4.9
dcmp_m1,bench_stream_rate_S96_L1,7.68
dcmp_m1,bench_stream_rate_S96_L20,6.454
dcmp_m1,bench_symbols_per_cycle,8
dcmp_m1,bench_symbols_per_cycle_loading,7.8355
dcmp_m1,bench_symbols_per_cycle_loading_16_symbols,7.9805
dcmp_m1,bench_symbols_per_cycle_loading_16_symbols_overlapped,7.9805
dcmp_m1,bench_symbols_per_cycle_loading_16_symbols_serial,8
dcmp_m1,bench_symbols_per_cycle_loading_overlapped,7.8355
dcmp_m1,bench_symbols_per_cycle_loading_serial,8
dcmp_m1,bench_symbols_per_cycle_run_pairs_1,8
dcmp_m1,bench_symbols_per_cycle_run_pairs_3,8
dcmp_m1,bench_symbols_per_cycle_run_pairs_sparse,8
dcmp_m1,bench_tensor_gap_cycles,6
dcmp_m1,bench_tensor_gap_cycles_16_symbols,6
dcmp_m1,bench_tensor_gap_cycles_16_symbols_overlapped,6
dcmp_m1,bench_tensor_gap_cycles_16_symbols_serial,44
dcmp_m1,bench_tensor_gap_cycles_overlapped,6
dcmp_m1,bench_tensor_gap_cycles_serial,348
dcmp_m1,cell_area_um2,9176.62
dcmp_m1,core_area_um2,35517.2
dcmp_m1,die_area_um2,36542.1
dcmp_m1,excepted_endpoints,904
dcmp_m1,exceptions,12
dcmp_m1,hold_slack_ns,0.004069
dcmp_m1,max_delays_ns,11.25
dcmp_m1,period_ns,1.25
dcmp_m1,power_mw,102.196
dcmp_m1,setup_slack_ns,0.034857
dcmp_m1,synth_cells,48215
dcmp_m1,timed_endpoints,50180
dcmp_m1,wire_length_um,417711
