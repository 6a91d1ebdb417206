name,figure,value
risley_cpf,bench_update_cycles,32
risley_cpf,cell_area_um2,722811
risley_cpf,core_area_um2,3.23253e+06
risley_cpf,die_area_um2,3.31003e+06
risley_cpf,excepted_endpoints,440
risley_cpf,exceptions,14
risley_cpf,hold_slack_ns,0.050201
risley_cpf,max_delays_ns,12
risley_cpf,period_ns,12.219
risley_cpf,power_mw,102.295
risley_cpf,setup_slack_ns,0.055211
risley_cpf,synth_cells,78332
risley_cpf,timed_endpoints,49723
risley_cpf,wire_length_um,4.15415e+06
risley_cpf_prod,bench_update_cycles,32
risley_cpf_prod,cell_area_um2,712557
risley_cpf_prod,core_area_um2,3.10322e+06
risley_cpf_prod,die_area_um2,3.17855e+06
risley_cpf_prod,excepted_endpoints,436
risley_cpf_prod,exceptions,14
risley_cpf_prod,hold_slack_ns,0.030006
risley_cpf_prod,max_delays_ns,12
risley_cpf_prod,period_ns,12.219
risley_cpf_prod,power_mw,102.004
risley_cpf_prod,setup_slack_ns,0.075181
risley_cpf_prod,synth_cells,78330
risley_cpf_prod,timed_endpoints,50574
risley_cpf_prod,wire_length_um,3.95475e+06
