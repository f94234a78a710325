name,figure,value
trancoso_tmu,bench_cell_interval_cycles,512
trancoso_tmu,bench_compare_start_cycles,112
trancoso_tmu,bench_template_write_cycles,15
trancoso_tmu,cell_area_um2,1.63122e+06
trancoso_tmu,core_area_um2,3.74507e+06
trancoso_tmu,die_area_um2,3.83114e+06
trancoso_tmu,excepted_endpoints,18
trancoso_tmu,exceptions,9
trancoso_tmu,hold_slack_ns,0.071068
trancoso_tmu,max_delays_ns,24.999
trancoso_tmu,period_ns,8.333
trancoso_tmu,power_mw,105.787
trancoso_tmu,setup_slack_ns,1.42147
trancoso_tmu,synth_cells,74200
trancoso_tmu,timed_endpoints,64608
trancoso_tmu,wire_length_um,4.35736e+06
trancoso_tmu_133,bench_cell_interval_cycles,512
trancoso_tmu_133,bench_compare_start_cycles,112
trancoso_tmu_133,bench_template_write_cycles,15
trancoso_tmu_133,cell_area_um2,1.63122e+06
trancoso_tmu_133,core_area_um2,3.74507e+06
trancoso_tmu_133,die_area_um2,3.83114e+06
trancoso_tmu_133,excepted_endpoints,18
trancoso_tmu_133,exceptions,9
trancoso_tmu_133,hold_slack_ns,0.071068
trancoso_tmu_133,max_delays_ns,22.5
trancoso_tmu_133,period_ns,7.5
trancoso_tmu_133,power_mw,117.549
trancoso_tmu_133,setup_slack_ns,0.588473
trancoso_tmu_133,synth_cells,74200
trancoso_tmu_133,timed_endpoints,64608
trancoso_tmu_133,wire_length_um,4.35736e+06
