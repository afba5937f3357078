name,figure,value
dcmp,bench_cycles,11954
dcmp,bench_output_bytes_per_cycle,31.767
dcmp,bench_symbols_per_cycle,8
dcmp,cell_area_um2,9043.57
dcmp,core_area_um2,35517.2
dcmp,die_area_um2,36542.1
dcmp,excepted_endpoints,900
dcmp,exceptions,12
dcmp,hold_slack_ns,0.007925
dcmp,max_delays_ns,11.25
dcmp,period_ns,1.25
dcmp,power_mw,103.061
dcmp,setup_slack_ns,0.056947
dcmp,synth_cells,48015
dcmp,timed_endpoints,50234
dcmp,wire_length_um,422349
