# are: detailed route
source flow/are/settings.tcl
source flow/lib/flow.tcl

set ::clock_tree_built 1
flow_open grt
set_dont_use $kit_dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $kit_tie_master -left 1 -right 1

# Detailed route
# The router's rounds count from 0 and stop after round ROUTE_ROUNDS (flow/are_back.mk), or earlier once it is
# clean. Rounds 3 to 7 took 27 to 39 minutes each at 7 threads. The markers fell by 30% in round 3 and by 3 to
# 14% in each later round (runs/route_13), so the stage stops after round 7.
set route_rounds [expr {[info exists ::env(ROUTE_ROUNDS)] ? $::env(ROUTE_ROUNDS) : 7}]
set drc_report $build_dir/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_rounds -verbose 1
global_connect
puts "route: [check_antennas] antenna violations"

estimate_parasitics -placement
puts "route: detailed route, placement wires, worst of both corners:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
flow_save route
