name,figure,value
are,bench_cycles_per_line,756
are,cell_area_um2,527421
are,core_area_um2,2.58498e+06
are,die_area_um2,2.61827e+06
are,excepted_endpoints,1964
are,exceptions,10
are,hold_slack_ns,-0.013916
are,max_delays_ns,12.5
are,period_ns,12.5
are,power_mw,117.361
are,setup_slack_ns,-3.15837
are,synth_cells,49392
are,timed_endpoints,22330
are,wire_length_um,2.9628e+06
are_eco,bench_cycles_per_line,756
are_eco,cell_area_um2,529274
are_eco,core_area_um2,2.58498e+06
are_eco,die_area_um2,2.61827e+06
are_eco,eco_cells,199
are_eco,excepted_endpoints,1978
are_eco,exceptions,10
are_eco,hold_slack_ns,-0.01545
are_eco,max_delays_ns,12.5
are_eco,period_ns,12.5
are_eco,power_mw,117.506
are_eco,setup_slack_ns,-3.16992
are_eco,synth_cells,49358
are_eco,timed_endpoints,22372
are_eco,wire_length_um,3.00388e+06
