name,figure,value
dcmp,bench_cycles,11954
dcmp,bench_output_bytes_per_cycle,31.767
dcmp,bench_symbols_per_cycle,8
dcmp,bench_symbols_per_cycle_loading,8
dcmp,bench_symbols_per_cycle_loading_16_symbols,8
dcmp,bench_tensor_gap_cycles,347
dcmp,bench_tensor_gap_cycles_16_symbols,43
dcmp,cell_area_um2,9084.35
dcmp,core_area_um2,35517.2
dcmp,die_area_um2,36542.1
dcmp,excepted_endpoints,900
dcmp,exceptions,12
dcmp,hold_slack_ns,0.003195
dcmp,max_delays_ns,11.25
dcmp,period_ns,1.25
dcmp,power_mw,103.075
dcmp,setup_slack_ns,0.068326
dcmp,synth_cells,48015
dcmp,timed_endpoints,50234
dcmp,wire_length_um,402927
dcmp_eco,bench_cycles,11954
dcmp_eco,bench_output_bytes_per_cycle,31.767
dcmp_eco,bench_symbols_per_cycle,8
dcmp_eco,bench_symbols_per_cycle_loading,7.8355
dcmp_eco,bench_symbols_per_cycle_loading_16_symbols,7.9805
dcmp_eco,bench_tensor_gap_cycles,6
dcmp_eco,bench_tensor_gap_cycles_16_symbols,6
dcmp_eco,cell_area_um2,9088.78
dcmp_eco,core_area_um2,35517.2
dcmp_eco,die_area_um2,36542.1
dcmp_eco,eco_cells_changed,320
dcmp_eco,excepted_endpoints,900
dcmp_eco,exceptions,12
dcmp_eco,hold_slack_ns,0.0032
dcmp_eco,max_delays_ns,11.25
dcmp_eco,period_ns,1.25
dcmp_eco,power_mw,103.084
dcmp_eco,setup_slack_ns,0.01156
dcmp_eco,synth_cells,47496
dcmp_eco,timed_endpoints,50242
dcmp_eco,wire_length_um,409743
