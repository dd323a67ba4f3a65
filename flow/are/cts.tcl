# are: placement repair, clock tree, post-tree repair and legalization
source flow/are/settings.tcl
source flow/lib/flow.tcl

flow_open scan_stitch
flow_set_layers
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set db [ord::get_db]

proc legalize {} {
    set_placement_padding -masters $::kit_tie_master -left 1 -right 1
    detailed_placement
    check_placement
}

# Placement repair
# The scan controls are held constant in both modes, and repair leaves a constant net alone, so their
# case analysis is lifted for the repair and read again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
# Port buffers: sign-off asks for a buffer at every port that switches. The clock ports are left to the tree.
# They go in after the first repair, which has buffered the scan enable's and the resets' fan-out from their
# ports: put in front of those nets first, a buffer made the repair rebuild a tree for 4,914 loads behind a
# cell, which ran for many minutes. Left to choose, the command took the delay buffer clkdlybuf4s15_1. A
# second repair then sizes the port buffers and the nets that they drive.
set cells_before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] port buffers"
repair_design
flow_read_sdc $sdc_file
repair_tie_fanout -separation 2 $kit_tie_master/LO
repair_tie_fanout -separation 2 $kit_tie_master/HI
legalize

# Channels
# Free spans along one axis are the stretches that no macro covers over the whole core, so that the
# horizontal ones are the channels between macro rows and the vertical ones are the west, spine and
# east channels.
lassign [flow_box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
proc free_spans {axis low high} {
    set spans {}
    foreach inst [flow_macros] {
        lassign [flow_box_um [$inst getBBox]] x0 y0 x1 y1
        lappend spans [expr {$axis eq "x" ? [list $x0 $x1] : [list $y0 $y1]}]
    }
    set gaps {}
    set at $low
    foreach span [lsort -real -index 0 $spans] {
        lassign $span start end
        if {$start > $at} {
            lappend gaps [list $at $start]
        }
        set at [expr {max($at, $end)}]
    }
    if {$high > $at} {
        lappend gaps [list $at $high]
    }
    return $gaps
}

proc middle {span} {
    return [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
}

set rows [free_spans y $core_y0 $core_y1]
set columns [free_spans x $core_x0 $core_x1]
if {[llength $rows] < 3 || [llength $columns] < 3} {
    flow_fail "cts: [llength $rows] horizontal and [llength $columns] vertical channels"
}
set west_x [middle [lindex $columns 0]]
set east_x [middle [lindex $columns end]]
set south_y [middle [lindex $rows 0]]
set north_y [middle [lindex $rows end]]
set spine [lindex [lsort -real -decreasing -index 2 [lmap span [lrange $columns 1 end-1] {
    list {*}$span [expr {[lindex $span 1] - [lindex $span 0]}]
}]] 0]
set spine_x [middle $spine]

# Trunk legs: name, start and end
# Every leg starts where the trunk reaches it, so that the clock never runs back towards the root.
set legs [list \
    south [list $west_x $south_y] [list $east_x $south_y] \
    west [list $west_x $south_y] [list $west_x $north_y] \
    spine [list $spine_x $south_y] [list $spine_x $north_y]]
set index 0
foreach span [lrange $rows 1 end] {
    lappend legs channel$index [list $west_x [middle $span]] [list $east_x [middle $span]]
    incr index
}
foreach {name start end} $legs {
    puts [format "cts: leg %-9s from %7.1f %7.1f to %7.1f %7.1f" $name {*}$start {*}$end]
}

# SRAM clock pins
# Each one hangs on its nearest tap like a register, so that it is clocked with the registers around it
# and not by a macro tree of its own.
set root_net [[$block findBTerm $floorplan_clock_root] getNet]
set sram_pins {}
foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]] [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Tap points every tap_pitch um along each leg
set tap_pitch 100.0
set taps {}
foreach {name start end} $legs {
    lassign $start x0 y0
    lassign $end x1 y1
    set count [expr {max(1, round([manhattan $start $end] / $tap_pitch))}]
    for {set i 0} {$i < $count} {incr i} {
        set fraction [expr {($i + 0.5) / $count}]
        lappend taps [list $name $i [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
}

proc nearest_tap {location} {
    set best -1
    set best_distance 1e12
    set index 0
    foreach tap $::taps {
        set distance [manhattan [lrange $tap 2 3] $location]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Wire from the root pin to a point on a leg, along the trunk
lassign [flow_box_um [[$block findBTerm $floorplan_clock_root] getBBox]] rx0 ry0 rx1 ry1
set root_location [list [expr {($rx0 + $rx1) / 2}] [expr {($ry0 + $ry1) / 2}]]
proc trunk_distance {leg location} {
    foreach {name start end} $::legs {
        if {$name eq $leg} {
            return [expr {[manhattan $::root_location $start] + [manhattan $start $location]}]
        }
    }
}

# Clock gates
set clock_gate_pattern *__sdlclkp_*
set gates {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

# Register and SRAM clock pins by tap
set register_sinks {}
foreach iterm [concat [$root_net getITerms] $sram_pins] {
    if {[$iterm getInst] ni $gates} {
        dict lappend register_sinks [nearest_tap [iterm_location $iterm]] $iterm
    }
}

# Trunk
# Two root buffers beside the port share the trunk, one for the south legs and one for the west legs, and
# a driver at the start of each leg runs it along its channel.
set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set tap_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]

# A net takes its driver's name with a suffix, since the netlist can't hold a net and an instance of one name.
proc clock_net {name} {
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc clock_buffer {master name location input output} {
    lassign $location x y
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [flow_dbu [expr {$x - [flow_um [$master getWidth]] / 2}]] [flow_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

foreach {root legs_of_root} {south {south spine} west {west channel*}} {
    set net [clock_net clk_root_$root]
    clock_buffer $trunk_master clk_root_$root [list $west_x $south_y] $root_net $net
    foreach {name start end} $legs {
        foreach pattern $legs_of_root {
            if {[string match $pattern $name]} {
                set leg_net($name) [clock_net clk_leg_$name]
                clock_buffer $trunk_master clk_leg_$name $start $net $leg_net($name)
            }
        }
    }
}

# Leaf trees by recursive bisection
# A group splits at its median along its longer side until it holds at most fanout pins and spans at most
# leaf_span um, so that every leaf net is short and every level has about the same load.
set leaf_fanout 24
set branch_fanout 6
# A clock gate's branch takes 16 pins a level, so that the gated registers sit fewer levels below the gate, and
# the gate drives a single clkbuf_16 beside it, not the branch itself (runs/tree_01: a gate copy on a leg drove
# its branch with a 1.33 ns edge).
set gate_branch_fanout 16
set leaf_span 80.0
set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]

proc bisect {items fanout span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= 1 || ([llength $items] <= $fanout && $width + $height <= $span)} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
        [bisect [lrange $sorted $half end] $fanout $span]]
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc leaf_tree {source prefix} {
    set items {}
    foreach iterm [$source getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend items [list {*}[iterm_location $iterm] $iterm]
        }
    }
    set level 0
    set fanout $::leaf_fanout
    set span $::leaf_span
    while {$level == 0 || [llength $items] > $::branch_fanout} {
        set next {}
        set index 0
        foreach group [bisect $items $fanout $span] {
            set name ${prefix}_${level}_$index
            set net [clock_net $name]
            set location [centroid $group]
            set inst [clock_buffer $::leaf_master $name $location $source $net]
            foreach item $group {
                [lindex $item 2] disconnect
                [lindex $item 2] connect $net
            }
            lappend next [list {*}$location [$inst findITerm A]]
            incr index
        }
        set items $next
        set fanout $::branch_fanout
        set span 1e9
        incr level
    }
    return $level
}

# Clock gate clones
# A gate whose registers spread far is cloned, one copy for each group of nearby registers, so that the
# trunk carries the clock most of the way and each copy starts a short tree of its own at the centre of
# its group. Every copy takes the gate's own enable, test enable and clock.
set clone_fanout 120
set clone_span 600.0
set clones {}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set items {}
    foreach load [$gated getITerms] {
        if {![$load isOutputSignal]} {
            lappend items [list {*}[iterm_location $load] $load]
        }
    }
    set index 0
    foreach group [bisect $items $clone_fanout $clone_span] {
        set copy $gate
        if {$index} {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set net [clock_net [$gated getName]_clone$index]
            [$copy findITerm GCLK] connect $net
            foreach item $group {
                [lindex $item 2] disconnect
                [lindex $item 2] connect $net
            }
        }
        lassign [centroid $group] x y
        $copy setLocation [flow_dbu $x] [flow_dbu $y]
        $copy setPlacementStatus PLACED
        lappend clones $copy
        incr index
    }
    puts "cts: [$gate getName] in $index copies"
}
set gates $clones

# Branches: the pin on a leg that heads each one, and the tree below it
set branches {}
set longest 0.0
proc note_path {leg head sinks} {
    set to_head [trunk_distance $leg [lrange [lindex $::taps [nearest_tap $head]] 2 3]]
    foreach sink $sinks {
        set wire [expr {$to_head + [manhattan $head [iterm_location $sink]]}]
        set ::longest [expr {max($::longest, $wire)}]
    }
}

dict for {index iterms} $register_sinks {
    lassign [lindex $taps $index] leg position x y
    set name clk_tap_${leg}_$position
    set net [clock_net $name]
    set tap [clock_buffer $tap_master $name [list $x $y] $leg_net($leg) $net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    note_path $leg [list $x $y] $iterms
    set levels [leaf_tree $net $name]
    lappend branches [$tap findITerm A]
    puts [format "cts: tap %-22s %4d pins, %d levels" $name [llength $iterms] $levels]
}
foreach gate $gates {
    set clock [$gate findITerm CLK]
    set location [iterm_location $clock]
    set leg [lindex $taps [nearest_tap $location] 0]
    $clock disconnect
    $clock connect $leg_net($leg)
    set gated [[$gate findITerm GCLK] getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$gated getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] {}]
    note_path $leg $location $loads
    set tap_branch_fanout $::branch_fanout
    set ::branch_fanout $::gate_branch_fanout
    set levels [leaf_tree $gated clk_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]]
    set ::branch_fanout $tap_branch_fanout
    set driver_name clk_gdrv_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
    set driver_net [clock_net $driver_name]
    set gclk [$gate findITerm GCLK]
    $gclk disconnect
    $gclk connect $driver_net
    clock_buffer $trunk_master $driver_name $location $driver_net $gated
    lappend branches $clock
    puts [format "cts: gate %-21s %4d pins, %d levels, on leg %s" [$gate getName] [llength $loads] $levels $leg]
}
puts [format "cts: %d branches, longest planned clock path %.2f mm" [llength $branches] [expr {$longest / 1000}]]

# APB clock
# The APB registers sit below their pins on the north edge, so their tree starts at the port.
leaf_tree [[$block findBTerm pclk] getNet] clk_apb
global_connect
legalize

# Clock pins below a pin that heads a branch, through buffers and clock gates
proc clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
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
    set inst [$head getInst]
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
            return [clock_pins [$output getNet]]
        }
    }
}

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

proc report_tree {label} {
    set low 1e9
    set high -1e9
    set slew 0.0
    foreach pin [clock_pins $::root_net] {
        set value [arrival $pin]
        set low [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
        set slew [expr {max($slew, [get_property [get_pins $pin] slew_max_rise])}]
    }
    puts [format "cts: %s, clk insertion %.3f to %.3f ns, skew %.3f ns, clock pin slew %.3f ns" \
        $label $low $high [expr {$high - $low}] $slew]
}

# Branch balance
# Branches differ in depth, and a gated branch runs through its gate, so each branch that arrives early
# gets buffers ahead of its head pin. The padding follows the mean arrival of each branch's clock pins
# at the slow corner. The target stays that of the latest branch before padding, so that rounds do not
# chase each other.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree "before balance"
set pad_master sky130_fd_sc_hd__clkbuf_2
set pad_delay 0.25
set pad_tolerance 0.06
set means {}
foreach head $branches {
    lappend means [mean_arrival [branch_pins $head]]
}
set latest [tcl::mathfunc::max {*}$means]
for {set round 0} {$round < 4} {incr round} {
    set padded 0
    foreach head $branches mean $means {
        set count [expr {int(round(($latest - $mean) / $pad_delay))}]
        if {$latest - $mean <= $pad_tolerance || $count < 1} {
            continue
        }
        set pin "[[$head getInst] getName]/[[$head getMTerm] getName]"
        lassign [iterm_location $head] x y
        for {set i 0} {$i < $count} {incr i} {
            set name [regsub -all {[^A-Za-z0-9]+} [[$head getInst] getName] _]_pad${round}_$i
            insert_buffer -buffer_cell $pad_master -net [[$head getNet] getName] -load_pins [list $pin] \
                -location [list $x $y] -buffer_name $name -net_name $name
        }
        incr padded $count
    }
    puts [format "cts: balance round %d, target %.3f ns, earliest branch %.3f ns, %d pad cells" $round $latest [tcl::mathfunc::min {*}$means] $padded]
    if {!$padded} {
        break
    }
    legalize
    estimate_parasitics -placement
    set means {}
    foreach head $branches {
        lappend means [mean_arrival [branch_pins $head]]
    }
}
report_tree "after balance"

# The tree's cells are fixed from here on, so that the repair's legalization cannot pull a pad chain apart.
foreach inst [$block getInsts] {
    if {![string match *clkbuf* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setPlacementStatus FIRM
    }
}
foreach gate $gates {
    $gate setPlacementStatus FIRM
}

# Timing repair with the built tree
# The port budgets follow the tree's mean arrival, so the constraints are read again first.
proc report_slack {label} {
    puts "cts: $label, worst of both corners:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
}
set ::clock_tree_built 1
flow_read_sdc $sdc_file
estimate_parasitics -placement
report_slack "after the tree"
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin 0.05
legalize

estimate_parasitics -placement
report_tree "after repair"
report_slack "after repair"

flow_save cts
