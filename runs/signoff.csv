name,figure,value
risley_cpf,bench_update_cycles,32
risley_cpf,cell_area_um2,683444
risley_cpf,core_area_um2,3.01099e+06
risley_cpf,die_area_um2,3.08538e+06
risley_cpf,excepted_endpoints,440
risley_cpf,exceptions,13
risley_cpf,hold_slack_ns,-1.08556
risley_cpf,max_delays_ns,12
risley_cpf,period_ns,12.219
risley_cpf,power_mw,105.614
risley_cpf,setup_slack_ns,-15.7489
risley_cpf,synth_cells,73541
risley_cpf,timed_endpoints,47575
risley_cpf,wire_length_um,4.10127e+06
