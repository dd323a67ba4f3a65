# are: timing and electrical repair on the routed database, with parasitics extracted at each corner
# The stage repairs what the route left: slew and capacitance, setup at the slow corner and hold at both
# corners of the session. Only the cells that the repair adds or resizes move. The nets on their pins lose
# their wires and are routed again by an incremental global route and the detailed router, and the rest of
# the route stays as it is. Where the repair changes nothing, the database passes through unrouted again.
source flow/are/settings.tcl
source flow/lib/flow.tcl
source flow/lib/route.tcl

set fix_route_rounds [expr {[info exists ::env(FIX_ROUTE_ROUNDS)] ? $::env(FIX_ROUTE_ROUNDS) : 0}]
set ::clock_tree_built 1
flow_open repair
set block [ord::get_db_block]
set_dont_use $kit_dont_use
set_propagated_clock [all_clocks]
flow_set_layers
set_placement_padding -masters $kit_tie_master -left 1 -right 1

# Parasitics of the routed wires
# Each corner of the session takes the kit's extraction rules of its own set, the maximum at the slow corner
# and the minimum at the fast one, as the hand-off views do.
set rules_of {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
define_process_corner -ext_model_index 0 X
proc extract_corners {label} {
    foreach corner $::corners {
        set spef $::build_dir/fix_$corner.spef
        file delete $spef
        extract_parasitics -ext_model_file \
            $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $::rules_of $corner].calibre
        write_spef $spef
        if {![file exists $spef]} {
            flow_fail "fix: extraction at $corner gave no parasitics"
        }
        read_spef -corner $corner $spef
    }
    puts "fix: $label, worst of both corners:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    # The fanout count is left out: sta::max_fanout_violation_count crashed on this database (signal 11).
    puts "fix: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance\
        violations"
}
extract_corners "before repair"

# Cells before the repair: master and location
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The trunk and tap nets' spacing rule is taken off for the incremental global route and set again after it,
# since with it the global router drops it from net after net in rounds without end, as in the global route
# stage (runs/route_08).
set ndr_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ndr_nets [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
flow_sram_masters_as CORE
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# Legalization moves only the new and resized cells and the tie cells: every other placed cell is locked while
# it runs. The tie cells stay free, since their padding must hold beside the new cells (DPL-0033 otherwise).
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne $kit_tie_master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
flow_sram_masters_as BLOCK
detailed_placement
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The nets on every pin of a new, resized or moved cell are routed again.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lrange $before($name) 1 2] ne [$inst getLocation] && $inst ni $changed} {
        lappend changed $inst
        incr moved
    }
}
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $rerouted} {
            lappend rerouted $net
        }
    }
}
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "fix: [llength $changed] cells added, resized or moved ($moved moved), [llength $rerouted] nets routed again"
flow_sram_masters_as CORE
global_route -end_incremental -congestion_report_file $build_dir/fix_congestion.rpt
flow_sram_masters_as BLOCK
foreach entry $ndr_nets {
    [lindex $entry 0] setNonDefaultRule [lindex $entry 1]
}
puts "fix: spacing rule set again on [llength $ndr_nets] nets"

if {[llength $rerouted]} {
    detailed_route -output_drc $build_dir/fix_drc.rpt -droute_end_iter $fix_route_rounds -verbose 1
    global_connect
    puts "fix: [check_antennas -report_file $build_dir/fix_antennas.rpt] antenna violations after the repair"
    extract_corners "after repair"
}
flow_save fix
