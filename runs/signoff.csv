name,figure,value
brx,bench_burst_cycles,19109
brx,bench_full_end_ns,783995
brx,bench_full_start_ns,210725
brx,bench_idle_end_ns,2.50382e+06
brx,bench_idle_start_ns,2.12164e+06
brx,bench_quarter_end_ns,2.12164e+06
brx,bench_quarter_start_ns,1.35728e+06
brx,bench_quiet_end_ns,2.59936e+06
brx,bench_quiet_start_ns,2.50382e+06
brx,cell_area_um2,1.22498e+06
brx,core_area_um2,3.44039e+06
brx,die_area_um2,3.52361e+06
brx,excepted_endpoints,6
brx,exceptions,6
brx,hold_slack_ns,0.093715
brx,max_delays_ns,5
brx,period_ns,10
brx,power_mw,36.833
brx,setup_slack_ns,2.05244
brx,synth_cells,62882
brx,timed_endpoints,46079
brx,wire_length_um,3.44296e+06
