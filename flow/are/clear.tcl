# are: routes again round the own GDS checks' misses on the antenna repair stage's database (flow/lib/clear.tcl)
# The round runs up to CLEAR_PASSES passes, each of which stops after the router's round CLEAR_ROUTE_ROUNDS
# (flow/are_back.mk).
source flow/are/settings.tcl
source flow/lib/flow.tcl
source flow/lib/route.tcl
source flow/lib/clear.tcl

set clear_route_rounds [expr {[info exists ::env(CLEAR_ROUTE_ROUNDS)] ? $::env(CLEAR_ROUTE_ROUNDS) : 1}]
set clear_passes [expr {[info exists ::env(CLEAR_PASSES)] ? $::env(CLEAR_PASSES) : 3}]
set ::clock_tree_built 1
flow_open repair
set_dont_use $kit_dont_use
set_propagated_clock [all_clocks]
flow_set_layers
set_placement_padding -masters $kit_tie_master -left 1 -right 1

set routed [flow_clear base $build_dir/clear $clear_route_rounds $clear_passes]
puts "clear: $routed nets routed again"
puts "clear: [check_antennas -report_file $build_dir/clear_antennas.rpt] antenna violations after the round"
flow_save clear
