name,figure,value
dursley,bench_idle_end_ns,646082
dursley,bench_idle_start_ns,606082
dursley,bench_load_end_ns,1.42106e+06
dursley,bench_load_start_ns,621002
dursley,bench_spike_cycles,140.1
dursley,bench_supervisor_pair_offset,405
dursley,bench_window_positions,1
dursley,cell_area_um2,913227
dursley,core_area_um2,3.5996e+06
dursley,die_area_um2,6.95904e+06
dursley,excepted_endpoints,4498
dursley,exceptions,22
dursley,hold_slack_ns,0.109926
dursley,max_delays_ns,8.68
dursley,period_ns,8.68
dursley,power_mw,22.4199
dursley,setup_slack_ns,0.2675
dursley,spike_cycles_over_plan,-51.9
dursley,synth_cells,42079
dursley,timed_endpoints,37091
dursley,wire_length_um,3.55357e+06
