name,figure,value
panaro_l1d,bench_load_bytes_per_cycle,16
panaro_l1d,bench_load_to_use_cycles,4
panaro_l1d,bench_stores_per_cycle,0.5
panaro_l1d,cell_area_um2,6816.84
panaro_l1d,core_area_um2,59210.4
panaro_l1d,die_area_um2,61265.9
panaro_l1d,excepted_endpoints,164
panaro_l1d,exceptions,10
panaro_l1d,hold_slack_ns,0.004108
panaro_l1d,max_delays_ns,1
panaro_l1d,period_ns,1.111
panaro_l1d,power_mw,108.192
panaro_l1d,setup_slack_ns,0.005862
panaro_l1d,synth_cells,33866
panaro_l1d,timed_endpoints,39158
panaro_l1d,wire_length_um,790868
panaro_l1d_eco,bench_load_bytes_per_cycle,16
panaro_l1d_eco,bench_load_to_use_cycles,4
panaro_l1d_eco,bench_stores_per_cycle,0.5
panaro_l1d_eco,cell_area_um2,6816.84
panaro_l1d_eco,core_area_um2,59210.4
panaro_l1d_eco,die_area_um2,61265.9
panaro_l1d_eco,excepted_endpoints,164
panaro_l1d_eco,exceptions,10
panaro_l1d_eco,hold_slack_ns,0.004513
panaro_l1d_eco,max_delays_ns,1
panaro_l1d_eco,period_ns,1.111
panaro_l1d_eco,power_mw,108.089
panaro_l1d_eco,setup_slack_ns,0.005853
panaro_l1d_eco,synth_cells,33465
panaro_l1d_eco,timed_endpoints,39160
panaro_l1d_eco,wire_length_um,791344
