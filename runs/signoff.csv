name,figure,value
dursley,bench_idle_end_ns,646082
dursley,bench_idle_start_ns,606082
dursley,bench_load_end_ns,1.02086e+06
dursley,bench_load_start_ns,554301
dursley,bench_spike_cycles,140.03
dursley,bench_window_positions,1
dursley,cell_area_um2,916544
dursley,core_area_um2,3.59868e+06
dursley,die_area_um2,6.95904e+06
dursley,excepted_endpoints,4582
dursley,exceptions,22
dursley,hold_slack_ns,-0.263686
dursley,max_delays_ns,8.68
dursley,period_ns,8.68
dursley,power_mw,25.875
dursley,setup_slack_ns,-3.71675
dursley,spike_cycles_over_plan,-51.97
dursley,synth_cells,41221
dursley,timed_endpoints,36712
dursley,wire_length_um,3.89683e+06
