# Trial of runs/tree_02, outside the flow: the tree's balance pads set again on the global route stage's repaired
# global route (the one the router follows), with an incremental global route of the nets that change.
# ARE_BUILD_DIR=DIR THREADS=1 openroad -no_splash -exit runs/tree_02/gbal.tcl reads DIR/grt.odb and writes
# DIR/gbal.odb; GBAL_TARGET overrides the target (ns). clock_pins repeats flow/are/cts.tcl's procedure of that
# name, which the tree stage defines inline, so that the trial runs without the flow's stage scripts.
source flow/are/settings.tcl
source flow/lib/flow.tcl
source flow/lib/route.tcl
set ::clock_tree_built 1
flow_open grt
set_dont_use $kit_dont_use
set_propagated_clock [all_clocks]
flow_set_layers
set_placement_padding -masters $kit_tie_master -left 1 -right 1
set block [ord::get_db_block]
set clock_gate_pattern *__sdlclkp_*
set pad_master sky130_fd_sc_hd__clkbuf_2
set pad_delay 0.25
set pad_tolerance 0.06
proc clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match *clkbuf* $name] || [string match $::clock_gate_pattern $name]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[clock_pins [$output getNet]]
                }
            }
        } else {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}
proc branch_pins {head} {
    foreach output [[$head getInst] getITerms] {
        if {[$output isOutputSignal]} { return [clock_pins [$output getNet]] }
    }
}
proc arrival {pin} { return [get_property [get_pins $pin] arrival_max_rise] }
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [arrival $pin]}] }
    return [expr {$sum / max(1, [llength $pins])}]
}
proc iname {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc is_pad {inst} { return [expr {[[$inst getMaster] getName] eq $::pad_master && [string match *_pad* [$inst getName]]}] }
proc pad_of {head} {
    foreach iterm [[$head getNet] getITerms] {
        if {[$iterm isOutputSignal] && [is_pad [$iterm getInst]]} { return [$iterm getInst] }
    }
    return NULL
}
proc report_tree {label} {
    set low 1e9; set high -1e9; set lowp ""; set highp ""
    foreach pin [clock_pins [[ord::get_db_block] findNet clk]] {
        set value [arrival $pin]
        if {$value < $low} { set low $value; set lowp $pin }
        if {$value > $high} { set high $value; set highp $pin }
    }
    puts [format "gbal: %s, clk insertion %.3f to %.3f ns, skew %.3f ns (%s, %s)" $label $low $high [expr {$high - $low}] $lowp $highp]
}
# branch heads: the loads of the leg nets, past their pad chains
set branches {}
foreach net [$block getNets] {
    if {![regexp {^clk_leg_[a-z0-9]+_net$} [$net getName]]} { continue }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set load $iterm
        while {[is_pad [$load getInst]]} {
            set next NULL
            set out [[[$load getInst] findITerm X] getNet]
            foreach it [$out getITerms] { if {![$it isOutputSignal]} { set next $it } }
            set load $next
        }
        lappend branches $load
    }
}
puts "gbal: [llength $branches] branches"
flow_sram_masters_as CORE
estimate_parasitics -global_routing
report_tree "repaired global route"
set floors {}; set means {}; set chains {}
foreach head $branches {
    set mean [mean_arrival [branch_pins $head]]
    lappend means $mean
    set chain {}
    set load $head
    set pad [pad_of $head]
    while {$pad ne "NULL"} {
        lappend chain [list $pad [expr {[arrival [iname $load]] - [arrival "[$pad getName]/A"]}]]
        set load [$pad findITerm A]
        set pad [pad_of $load]
    }
    lappend chains $chain
    set pads [expr {[llength $chain] ? [arrival [iname $head]] - [arrival "[[lindex $chain end 0] getName]/A"] : 0.0}]
    lappend floors [expr {$mean - $pads}]
}
set target [tcl::mathfunc::max {*}$floors]
foreach index [lrange [lsort -real -decreasing -indices $means] 0 9] {
    puts [format "gbal: mean %.3f floor %.3f pads %d %s" [lindex $means $index] [lindex $floors $index] \
        [llength [lindex $chains $index]] [iname [lindex $branches $index]]]
}
puts [format "gbal: target %.3f ns, the latest branch without its pads" $target]
if {[info exists ::env(GBAL_TARGET)]} { set target $::env(GBAL_TARGET) }
global_route -start_incremental
set removed 0; set added 0
foreach head $branches mean $means chain $chains {
    set excess [expr {$mean - $target}]
    foreach item $chain {
        lassign $item pad delay
        if {$excess <= $pad_tolerance || $delay / 2.0 > $excess} { break }
        set in_net [[$pad findITerm A] getNet]
        set out_net [$head getNet]
        if {[llength [$out_net getITerms]] != 2} { break }
        $head disconnect
        $head connect $in_net
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $out_net
        set excess [expr {$excess - $delay}]
        incr removed
    }
    if {$excess < -$pad_tolerance} {
        set count [expr {int(round(-$excess / $pad_delay))}]
        set box [$head getBBox]
        set x [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        for {set i 0} {$i < $count} {incr i} {
            set name [regsub -all {[^A-Za-z0-9]+} [[$head getInst] getName] _]_padgb_$i
            set old_net [$head getNet]
            set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_master] $name]
            set new_net [odb::dbNet_create $block ${name}_net]
            $new_net setSigType CLOCK
            $pad setLocation [flow_dbu $x] [flow_dbu $y]
            $pad setPlacementStatus PLACED
            $head disconnect
            [$pad findITerm A] connect $old_net
            [$pad findITerm X] connect $new_net
            $head connect $new_net
        }
        incr added $count
    }
}
puts [format "gbal: target %.3f ns, %d pads removed, %d added" $target $removed $added]
global_connect
# only the new pads move
set moved {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        if {[string match *_padgb_* [$inst getName]]} { continue }
        $inst setPlacementStatus LOCKED
        lappend moved $inst
    }
}
flow_sram_masters_as BLOCK
detailed_placement
foreach inst $moved { $inst setPlacementStatus PLACED }
flow_sram_masters_as CORE
global_route -end_incremental
estimate_parasitics -global_routing
report_tree "after the balance on the global route"
report_worst_slack -max
report_worst_slack -min
flow_sram_masters_as BLOCK
write_db $build_dir/gbal.odb
