name,figure,value
ortho_engine,bench_cycles_per_cell,40
ortho_engine,bench_cycles_per_cell_tiles,40
ortho_engine,cell_area_um2,870752
ortho_engine,core_area_um2,2.71612e+06
ortho_engine,die_area_um2,2.81943e+06
ortho_engine,excepted_endpoints,10448
ortho_engine,exceptions,24
ortho_engine,hold_slack_ns,0.049817
ortho_engine,max_delays_ns,7
ortho_engine,period_ns,7.1428
ortho_engine,power_mw,25.2519
ortho_engine,setup_slack_ns,0.462985
ortho_engine,synth_cells,49421
ortho_engine,throughput_mcells_per_s,3.50003
ortho_engine,timed_endpoints,37074
ortho_engine,wire_length_um,2.9224e+06
ortho_engine_eco,bench_cycles_per_cell,40
ortho_engine_eco,bench_cycles_per_cell_tiles,40
ortho_engine_eco,bench_refetches_guard0,862
ortho_engine_eco,bench_refetches_saved_guard1,497
ortho_engine_eco,bench_refetches_saved_guard2,730
ortho_engine_eco,bench_refetches_saved_guard3,862
ortho_engine_eco,cell_area_um2,874733
ortho_engine_eco,core_area_um2,2.71612e+06
ortho_engine_eco,die_area_um2,2.81943e+06
ortho_engine_eco,excepted_endpoints,10456
ortho_engine_eco,exceptions,24
ortho_engine_eco,hold_slack_ns,0.047751
ortho_engine_eco,max_delays_ns,7
ortho_engine_eco,period_ns,7.1428
ortho_engine_eco,power_mw,25.3067
ortho_engine_eco,setup_slack_ns,0.344562
ortho_engine_eco,synth_cells,49833
ortho_engine_eco,throughput_mcells_per_s,3.50003
ortho_engine_eco,timed_endpoints,37086
ortho_engine_eco,wire_length_um,2.99386e+06
