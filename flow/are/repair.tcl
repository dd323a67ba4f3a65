# are: antenna repair on the detailed route, and the router's further rounds
source flow/are/settings.tcl
source flow/lib/flow.tcl
source flow/lib/clear.tcl

set ::clock_tree_built 1
flow_open route
set block [ord::get_db_block]
set_dont_use $kit_dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_placement_padding -masters $kit_tie_master -left 1 -right 1

# Diodes
# The repair reads the routed wires and puts a diode beside each gate that a wire breaks the rule for. Every
# placed cell is locked while it runs, so that its legalizer moves only the diodes and the routed wires of
# the other cells stay valid. Jumpers are left out, since they would need the global route again.
puts "repair: [check_antennas] antenna violations on the detailed route"
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set diodes [repair_antennas -diode_only -allow_congestion]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "repair: $diodes diodes"

# Route of what the diodes changed
# Started on a routed database, the router's round 0 routes again the nets that the diodes changed, and the
# next rounds work round the markers near them and those that the route stage left. A round takes 10 to 15
# minutes here at 14 threads (runs/route_08), so the stage stops after REPAIR_ROUTE_ROUNDS (flow/are_back.mk).
set repair_route_rounds [expr {[info exists ::env(REPAIR_ROUTE_ROUNDS)] ? $::env(REPAIR_ROUTE_ROUNDS) : 1}]
set drc_report $build_dir/repair_drc.rpt
set removed_diodes [flow_detailed_route repair $drc_report $repair_route_rounds]
global_connect
puts "repair: [check_antennas -report_file $build_dir/repair_antennas.rpt] antenna violations after the repair"
flow_save repair
