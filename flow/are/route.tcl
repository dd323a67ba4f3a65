# are: antenna repair and detailed route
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

# Antennas
# Diodes are left out. Each round of antenna repair re-routes the nets it touches in the global router,
# and with the overflow that remains one round took more than ten minutes, so the antennas stand as sign-off
# finds them until the floorplan routes without overflow.

# Detailed route
# The router stops after its second round. Its first round left about 100,000 violations where the global
# route had overflowed, and the later rounds would take hours; the routed database serves a first whole
# sign-off run that lists every kind of violation, until the floorplan routes without overflow.
set drc_report $build_dir/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 1 -verbose 1
global_connect
puts "route: [check_antennas] antenna violations"

estimate_parasitics -placement
puts "route: detailed route, placement wires, worst of both corners:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
flow_save route
