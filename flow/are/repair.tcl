# are: antenna repair on the detailed route, and the router's further rounds
source flow/are/settings.tcl
source flow/lib/flow.tcl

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
# A diode beside a cell can leave one of its pins without an access point, and the router then stops with
# DRT-1231 (runs/route_10: u_peak/res_data[39]_reg/RESET_B). The diodes that touch that cell are taken out again,
# the nets of the pin and of those diodes lose their wires, and the router starts again, up to eight times.
proc diodes_beside {inst} {
    set box [$inst getBBox]
    set found {}
    foreach other [[ord::get_db_block] getInsts] {
        if {[[$other getMaster] getType] ne "CORE_ANTENNACELL" || ![string match ANTENNA_* [$other getName]]} {
            continue
        }
        set obox [$other getBBox]
        if {[$obox xMin] <= [$box xMax] && [$obox xMax] >= [$box xMin] &&
            [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
            lappend found $other
        }
    }
    return $found
}
set removed_diodes 0
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $repair_route_rounds -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt >= 8 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
        flow_fail "repair: detailed route stopped: $message"
    }
    # The router prints the database's name, whose brackets keep their escapes.
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        flow_fail "repair: no instance for the pin $pin_name without access"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    foreach diode [diodes_beside $inst] {
        foreach diode_iterm [$diode getITerms] {
            set diode_net [$diode_iterm getNet]
            if {$diode_net ne "NULL" && [$diode_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$diode_net getWire]
            }
        }
        odb::dbInst_destroy $diode
        incr removed_diodes
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "repair: $pin_name had no access point; diodes beside its cell taken out, its net to be routed again"
}
puts "repair: $removed_diodes diodes taken out again beside pins without access"
global_connect
puts "repair: [check_antennas -report_file $build_dir/repair_antennas.rpt] antenna violations after the repair"
flow_save repair
