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
