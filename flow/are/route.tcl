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
# clean. On the dense logic of runs/route_07 and route_08 a round took 10 to 27 minutes at 12 to 14 threads and the
# markers fell by a fifth to a third a round, so the stage stops after round 4 and leaves the rest to the repair
# stages' rounds.
set route_rounds [expr {[info exists ::env(ROUTE_ROUNDS)] ? $::env(ROUTE_ROUNDS) : 4}]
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
