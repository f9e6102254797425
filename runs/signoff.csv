name,figure,value
zeb_column,bench_bound_pct,73.6
zeb_column,bench_cycles,3077
zeb_column,bench_dense_bound_pct,93.3
zeb_column,bench_r3_cycles_per_pass,2.67
zeb_column,bench_t0_cycles,48
zeb_column,cell_area_um2,10804.8
zeb_column,core_area_um2,236371
zeb_column,die_area_um2,241611
zeb_column,excepted_endpoints,2256
zeb_column,exceptions,10
zeb_column,hold_slack_ns,0.006694
zeb_column,max_delays_ns,10.709
zeb_column,period_ns,0.709
zeb_column,power_mw,308.528
zeb_column,setup_slack_ns,0.022471
zeb_column,synth_cells,48951
zeb_column,timed_endpoints,63630
zeb_column,wire_length_um,2.61517e+06
zeb_tile,bench_bound_pct,73.6
zeb_tile,bench_cycles,3077
zeb_tile,bench_dense_bound_pct,93.3
zeb_tile,bench_r3_cycles_per_pass,2.67
zeb_tile,bench_t0_cycles,48
zeb_tile,cell_area_um2,9685.13
zeb_tile,core_area_um2,14107.8
zeb_tile,die_area_um2,14416.4
zeb_tile,excepted_endpoints,12
zeb_tile,exceptions,4
zeb_tile,hold_slack_ns,0.00624
zeb_tile,max_delays_ns,10.709
zeb_tile,period_ns,0.709
zeb_tile,power_mw,18.5155
zeb_tile,setup_slack_ns,0.019058
zeb_tile,synth_cells,37803
zeb_tile,timed_endpoints,69590
zeb_tile,wire_length_um,402744
