name,figure,value
are,bench_cycles_per_line,756
are,cell_area_um2,533256
are,core_area_um2,2.58518e+06
are,die_area_um2,2.6186e+06
are,excepted_endpoints,1964
are,exceptions,10
are,hold_slack_ns,-0.015751
are,max_delays_ns,12.5
are,period_ns,12.5
are,power_mw,123.681
are,setup_slack_ns,-4.39762
are,synth_cells,49392
are,timed_endpoints,22322
are,wire_length_um,3.06605e+06
are_eco,bench_cycles_per_line,756
are_eco,cell_area_um2,534692
are_eco,core_area_um2,2.58518e+06
are_eco,die_area_um2,2.6186e+06
are_eco,eco_cells,169
are_eco,excepted_endpoints,1978
are_eco,exceptions,10
are_eco,hold_slack_ns,-0.015841
are_eco,max_delays_ns,12.5
are_eco,period_ns,12.5
are_eco,power_mw,123.736
are_eco,setup_slack_ns,-4.398
are_eco,synth_cells,49358
are_eco,timed_endpoints,22364
are_eco,wire_length_um,3.09119e+06
