name,figure,value
ortho_engine,bench_cycles_per_cell,40
ortho_engine,bench_cycles_per_cell_tiles,40
ortho_engine,cell_area_um2,866249
ortho_engine,core_area_um2,2.71612e+06
ortho_engine,die_area_um2,2.81943e+06
ortho_engine,excepted_endpoints,10448
ortho_engine,exceptions,24
ortho_engine,hold_slack_ns,0.079607
ortho_engine,max_delays_ns,7
ortho_engine,period_ns,7.1428
ortho_engine,power_mw,24.4417
ortho_engine,setup_slack_ns,0.06513
ortho_engine,synth_cells,49495
ortho_engine,throughput_mcells_per_s,3.50003
ortho_engine,timed_endpoints,37074
ortho_engine,wire_length_um,2.9566e+06
