name,figure,value
are,bench_cycles_per_line,756
are,cell_area_um2,526385
are,core_area_um2,2.58498e+06
are,die_area_um2,2.61827e+06
are,excepted_endpoints,1966
are,exceptions,10
are,hold_slack_ns,-0.026743
are,max_delays_ns,12.5
are,period_ns,12.5
are,power_mw,117.191
are,setup_slack_ns,-0.857594
are,synth_cells,49392
are,timed_endpoints,22331
are,wire_length_um,2.93399e+06
are_eco,bench_cycles_per_line,756
are_eco,cell_area_um2,528197
are_eco,core_area_um2,2.58498e+06
are_eco,die_area_um2,2.61827e+06
are_eco,eco_cells,193
are_eco,excepted_endpoints,1980
are_eco,exceptions,10
are_eco,hold_slack_ns,-0.027738
are_eco,max_delays_ns,12.5
are_eco,period_ns,12.5
are_eco,power_mw,117.249
are_eco,setup_slack_ns,-0.866081
are_eco,synth_cells,49358
are_eco,timed_endpoints,22373
are_eco,wire_length_um,2.96943e+06
