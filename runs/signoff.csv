name,figure,value
trancoso_tmu,bench_cell_interval_cycles,512
trancoso_tmu,bench_compare_start_cycles,112
trancoso_tmu,bench_template_write_cycles,15
trancoso_tmu,cell_area_um2,1.62196e+06
trancoso_tmu,core_area_um2,3.74507e+06
trancoso_tmu,die_area_um2,3.83114e+06
trancoso_tmu,excepted_endpoints,18
trancoso_tmu,exceptions,9
trancoso_tmu,hold_slack_ns,0.075347
trancoso_tmu,max_delays_ns,24.999
trancoso_tmu,period_ns,8.333
trancoso_tmu,power_mw,103.868
trancoso_tmu,setup_slack_ns,0.796884
trancoso_tmu,synth_cells,74170
trancoso_tmu,timed_endpoints,64317
trancoso_tmu,wire_length_um,4.37971e+06
