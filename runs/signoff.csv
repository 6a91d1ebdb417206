name,figure,value
risley_cpf,bench_update_cycles,32
risley_cpf,cell_area_um2,686045
risley_cpf,core_area_um2,3.00556e+06
risley_cpf,die_area_um2,3.0799e+06
risley_cpf,excepted_endpoints,436
risley_cpf,exceptions,14
risley_cpf,hold_slack_ns,0.002399
risley_cpf,max_delays_ns,12
risley_cpf,period_ns,12.219
risley_cpf,power_mw,97.4567
risley_cpf,setup_slack_ns,-2.37521
risley_cpf,synth_cells,74380
risley_cpf,timed_endpoints,44320
risley_cpf,wire_length_um,3.82913e+06
