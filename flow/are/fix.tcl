# are: timing and electrical repair on the routed database, with the parasitics extracted at each corner
# The stage repairs what the route left: slew and capacitance, setup at the slow corner and hold at both
# corners of the session. Only the cells that the repair adds or resizes move. The nets on their pins lose
# their wires and are routed again by an incremental global route and the detailed router, and the rest of
# the route stays as it is. Where the repair changes nothing, the database passes through unrouted again.
# The detailed router, however, starts again from its first round over the whole design, whatever the number of
# nets without wires: on the unfinished route of runs/route_09 its round 0 rose from the 36,147 markers that it
# read to 128,292 at 80% of the round. While the route is unfinished, FIX_REPAIR = 0 (flow/are_back.mk) has the
# stage report the extracted figures and pass the database through unchanged.
source flow/are/settings.tcl
source flow/lib/flow.tcl
source flow/lib/route.tcl

set fix_route_rounds [expr {[info exists ::env(FIX_ROUTE_ROUNDS)] ? $::env(FIX_ROUTE_ROUNDS) : 0}]
set fix_repair [expr {[info exists ::env(FIX_REPAIR)] ? $::env(FIX_REPAIR) : 1}]
set ::clock_tree_built 1
flow_open clear
set block [ord::get_db_block]
set_dont_use $kit_dont_use
set_propagated_clock [all_clocks]
flow_set_layers
set_placement_padding -masters $kit_tie_master -left 1 -right 1

# Parasitics of the routed wires
# Each corner's SPEF comes from the extraction session of flow/are/fix_extract.tcl, since an extraction in this
# session would reorder the routed wires that the detailed router reads at the end.
proc report_corners {label} {
    puts "fix: $label, worst of both corners:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    # The fanout count is left out: sta::max_fanout_violation_count crashed on this database (signal 11).
    puts "fix: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance\
        violations"
}
foreach corner $corners {
    set spef $build_dir/fix_$corner.spef
    if {![file exists $spef]} {
        flow_fail "fix: no parasitics $spef"
    }
    read_spef -corner $corner $spef
}
report_corners "before repair, extracted"
if {!$fix_repair} {
    puts "fix: repair left out (FIX_REPAIR = 0), the database passes through unchanged"
    flow_save fix
    exit
}

# Cells before the repair: master, location and the net on each pin
array set before {}
array set pins_before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    set pins_before([$inst getName]) $pins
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
# Buffer removal merges two routed nets into one, whose joined wires the detailed router cannot read.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05

# Legalization moves only the new and resized cells and the tie cells: every other placed cell is locked while
# it runs. The tie cells stay free, since their padding must hold beside the new cells (DPL-0033 otherwise).
set changed {}
array set is_changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        set is_changed($name) 1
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
set rerouted {}
array set is_rerouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lrange $before($name) 1 2] ne [$inst getLocation]
        && ![info exists is_changed($name)]} {
        lappend changed $inst
        set is_changed($name) 1
        incr moved
    }
}
# So are the nets on every pin of a cell whose pins changed nets (pin swaps), the old nets too.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists is_changed($name)] || ![info exists pins_before($name)]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    if {$pins ne $pins_before($name)} {
        lappend changed $inst
        incr swapped
        foreach net_name [concat $pins $pins_before($name)] {
            set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![info exists is_rerouted($net_name)]} {
                lappend rerouted $net
                set is_rerouted($net_name) 1
            }
        }
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![info exists is_rerouted([$net getName])]} {
            lappend rerouted $net
            set is_rerouted([$net getName]) 1
        }
    }
}
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "fix: [llength $changed] cells added, resized, moved or with pins on other nets ($moved moved, $swapped\
    with other nets), [llength $rerouted] nets routed again"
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
}
flow_save fix
