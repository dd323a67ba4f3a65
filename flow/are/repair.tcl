# are: hold and antenna repair on the detailed route, and the router's further rounds
source flow/are/settings.tcl
source flow/lib/flow.tcl
source flow/lib/route.tcl

set ::clock_tree_built 1
flow_open route
set block [ord::get_db_block]
set_dont_use $kit_dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_placement_padding -masters $kit_tie_master -left 1 -right 1

# Hold with extracted wires
# Each corner reads the SPEF that its own session extracted from this database. Hold is repaired with the
# grt stage's margin; the new buffers are legalized with every other cell locked, and each net whose pins
# changed loses its wires, so that the global router gives it guides again and the detailed router routes it.
foreach corner $corners {
    read_spef -corner $corner $build_dir/route_$corner.spef
}
flow_report_slack repair "detailed route, extracted wires"
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin 0.05
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || \
            [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
puts "repair: $changed cells added or changed by the hold repair, [dict size $touched] nets routed again"
flow_report_slack repair "hold repaired, new wires estimated"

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
# Started on a routed database, the router's first round routes again the nets that the diodes changed,
# and the next two work round the markers near them. Only the fourth works round the markers that the route
# stage left, and it is the last, since such a round takes about half an hour here (runs/route_05).
set drc_report $build_dir/repair_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 3 -verbose 1
global_connect
puts "repair: [check_antennas -report_file $build_dir/repair_antennas.rpt] antenna violations after the repair"
flow_save repair
