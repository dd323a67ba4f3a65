# are: global route and repair with routed wires
source flow/are/settings.tcl
source flow/lib/flow.tcl
source flow/lib/route.tcl

set ::clock_tree_built 1
flow_open cts
set_dont_use $kit_dont_use
set_propagated_clock [all_clocks]

# Layers
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $kit_tie_master -left 1 -right 1

# Boxes of the layout picture, with the congestion report's overflow, for scripts/layout_image.py
proc write_picture_boxes {path report} {
    set block [ord::get_db_block]
    set channel [open $path w]
    puts $channel "die [join [lmap value [flow_box_um [$block getDieArea]] {format %.2f $value}]]"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $::kit_tap_master} {
            continue
        }
        set kind [expr {[$master isBlock] ? "macro" : "cell"}]
        foreach {name where patterns} $::floorplan_regions {
            foreach pattern $patterns {
                if {$kind eq "cell" && [string match $pattern [$inst getName]]} {
                    set kind $name
                }
            }
        }
        puts $channel "$kind [join [lmap value [flow_box_um [$inst getBBox]] {format %.2f $value}]]"
    }
    set level 1
    if {[file exists $report]} {
        set source [open $report r]
        while {[gets $source line] >= 0} {
            if {[regexp {overflow:([0-9]+)} $line -> overflow]} {
                set level [expr {min(4, ($overflow + 1) / 2)}]
            } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
                puts $channel "overflow$level $x0 $y0 $x1 $y1"
            }
        }
        close $source
    }
    close $channel
}

# Global route
# The stage goes on below the limit, and stops above it with the database and the picture's boxes kept.
proc overflow_of {report} {
    set total 0
    set source [open $report r]
    while {[gets $source line] >= 0} {
        if {[regexp {overflow:([0-9]+)} $line -> overflow]} {
            incr total $overflow
        }
    }
    close $source
    return $total
}


# Keep-outs over the SRAMs
# They are placed ahead of the global route, which takes them as blockages, so that the guides that bound the
# detailed router keep off the SRAMs' outlines on met1 to met4 but at the signal pins' windows.
flow_sram_cut_obstructions $views_dir/sram_cuts.txt

set congestion_report $build_dir/congestion.rpt
set picture_boxes $build_dir/congestion_boxes.txt
file delete -force $congestion_report
flow_sram_masters_as CORE
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -allow_congestion -verbose
write_picture_boxes $picture_boxes $congestion_report
set overflow [overflow_of $congestion_report]
puts "grt: global route overflow $overflow"
if {$overflow > $route_overflow_limit} {
    flow_sram_masters_as BLOCK
    write_db $build_dir/grt-failed.odb
    flow_fail "grt: global route overflow $overflow is over $route_overflow_limit, see $congestion_report"
}
estimate_parasitics -global_routing
flow_report_slack grt "global route"

# Repair with routed wires
# Routed wires run longer than the placement's estimate where they go round the SRAMs, so setup is repaired
# again before hold.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
flow_sram_masters_as BLOCK
detailed_placement
flow_sram_masters_as CORE

# Global route of the repaired design
# An incremental route of the repaired nets, with a few rip-up rounds, sent some of them far round the
# channels: the dechirp's cosine path fell from +2.1 ns with placement wires to -14.9 ns (runs/route_07).
# The whole design is therefore routed again from the start.
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -allow_congestion
puts "grt: global route overflow [overflow_of $congestion_report] after repair"
estimate_parasitics -global_routing
flow_report_slack grt "global route repaired"

# Trunk and tap nets
# The root, leg and tap nets take twice the minimum spacing in the detailed route, so that the long wires of the
# trunk keep their coupling low. The rule is set after the global routes: with it on the global router's nets,
# about 660 nets above the leaves or only these 97, the router could not clear the overflow and went on dropping
# the rule from a few nets per round of 50 rip-up iterations, for over an hour without an end (runs/route_08).
# The nets below the taps (branch levels, balance pads and leaves) keep the default.
create_ndr -name clock_spacing -spacing *2 -width *1
set clock_ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [regexp {^clk_(root|leg)_[a-z0-9]+_net$|^clk_tap_[a-z0-9]+_[0-9]+_net$} [$net getName]]} {
        assign_ndr -ndr clock_spacing -net [$net getName]
        incr clock_ndr_nets
    }
}
puts "grt: $clock_ndr_nets trunk and tap nets with twice the spacing"
flow_sram_masters_as BLOCK
flow_save grt

