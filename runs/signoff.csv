name,figure,value
brx,bench_burst_cycles,19329
brx,bench_full_end_ns,792795
brx,bench_full_start_ns,212925
brx,bench_idle_end_ns,2.53242e+06
brx,bench_idle_start_ns,2.14584e+06
brx,bench_quarter_end_ns,2.14584e+06
brx,bench_quarter_start_ns,1.37268e+06
brx,bench_quiet_end_ns,2.62906e+06
brx,bench_quiet_start_ns,2.53242e+06
brx,cell_area_um2,1.06257e+06
brx,core_area_um2,3.11966e+06
brx,die_area_um2,3.1989e+06
brx,excepted_endpoints,4
brx,exceptions,6
brx,hold_slack_ns,0.064007
brx,max_delays_ns,5
brx,period_ns,10
brx,power_mw,23.569
brx,setup_slack_ns,2.1025
brx,synth_cells,46265
brx,timed_endpoints,41745
brx,wire_length_um,2.92676e+06
brx_125,bench_burst_cycles,19329
brx_125,bench_full_end_ns,634236
brx_125,bench_full_start_ns,170340
brx_125,bench_idle_end_ns,2.02594e+06
brx_125,bench_idle_start_ns,1.71668e+06
brx_125,bench_quarter_end_ns,1.71668e+06
brx_125,bench_quarter_start_ns,1.09814e+06
brx_125,bench_quiet_end_ns,2.10325e+06
brx_125,bench_quiet_start_ns,2.02594e+06
brx_125,cell_area_um2,1.06257e+06
brx_125,core_area_um2,3.11966e+06
brx_125,die_area_um2,3.1989e+06
brx_125,excepted_endpoints,4
brx_125,exceptions,6
brx_125,hold_slack_ns,0.064007
brx_125,max_delays_ns,5
brx_125,period_ns,8
brx_125,power_mw,29.4575
brx_125,setup_slack_ns,0.102498
brx_125,synth_cells,46265
brx_125,timed_endpoints,41745
brx_125,wire_length_um,2.92676e+06
brx_eco1,bench_burst_cycles,19329
brx_eco1,bench_full_end_ns,792795
brx_eco1,bench_full_start_ns,212925
brx_eco1,bench_idle_end_ns,2.53242e+06
brx_eco1,bench_idle_start_ns,2.14584e+06
brx_eco1,bench_quarter_end_ns,2.14584e+06
brx_eco1,bench_quarter_start_ns,1.37268e+06
brx_eco1,bench_quiet_end_ns,2.62906e+06
brx_eco1,bench_quiet_start_ns,2.53242e+06
brx_eco1,cell_area_um2,1.25828e+06
brx_eco1,core_area_um2,3.47369e+06
brx_eco1,die_area_um2,3.55731e+06
brx_eco1,excepted_endpoints,6
brx_eco1,exceptions,6
brx_eco1,hold_slack_ns,0.102946
brx_eco1,max_delays_ns,5
brx_eco1,period_ns,10
brx_eco1,power_mw,36.9471
brx_eco1,setup_slack_ns,0.322236
brx_eco1,synth_cells,64691
brx_eco1,timed_endpoints,47101
brx_eco1,wire_length_um,3.63364e+06
